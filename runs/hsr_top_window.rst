Hold cells, the port register window, and the top rebuilt from its tree
=======================================================================

The run of runs/hsr_views.rst left the top's sign-off failing on clocks:
``u_resolver/disp_count[2]`` sat 100.4 ps from the port registers' mean at
SS, against 44.4 ps. Flat capture setup at SS missed by 1.5 ps on
``scan_en`` into tile 3.

The tile is that of the clean rebuild (runs/hsr_closure.rst); its stage
stamps still matched every input, and its sign-off ran again in this pass.
The top was rebuilt in the same build folder from its clock tree stage
(the inputs of the placed top were unchanged), first at commit ``589f871``
and then, from its ECO stage, at commit ``57cca77``. It is not a run of one
commit from an empty build folder. Top figures rest on the tile's views and
the typical-only fakeram7_256x34 model, so they are estimates.

Cause
-----

Read on the 9_final of runs/hsr_views.rst with the flow's constraints:

* ``disp_ready`` reached ``disp_count[2]`` at -52.3 ps behind
  ``u_resolver/hold12766``, an HB4xp67 that the clock stage's hold repair
  had put after the inverter that takes ``disp_ready`` into the resolver. It
  drove six loads and took 162.5 ps at SS with 118.7 ps of slew. At FF the
  path through it kept 58.3 ps of hold slack where a few were needed.
* Hold was needed there at all because the resolver's registers are
  clocked after the register mean that the port budgets count from: 403.8 ps
  at FF against the reference's 358.7 ps.
* The ECO's useful skew then took ``disp_count[2]`` four delay cells (about
  84 ps) later, since it knew nothing of the window that sign-off holds
  port registers to.

The path went from +6.8 ps after the clock stage to -68.9 ps at global
route: the hold cell's delay grows fast with its load, and the routed
wires loaded it more than the placement estimates had.

Fix
---

* flow/hsr_top/hold_cells.tcl: each hold cell on a path under the setup
  margin is tried as BUFx2 to BUFx6f of its threshold, and the one with the
  best setup slack that keeps the hold margin at the cell's output stays.
  It runs in the clock stage after hold repair and in the ECO before useful
  skew. On the old 9_final it took ``hold12766`` to BUFx6f, setup -52.3 to
  +89.3 ps and hold 56.8 to 11.2 ps.
* flow/hsr_top/useful_skew.tcl lists the registers on functional port paths
  (get_fanout from the inputs and get_fanin from the outputs, scan ports
  aside: 510 registers) and moves each at most until its late arrival is
  10 ps inside 5% of the period from the mean late arrival of the clock's
  registers. Late arrivals overstate the distance by the 5% derate.

The run
-------

* Clock stage: 8 of 11 hold cells on setup misses became buffers
  (``disp_count[2]``'s path through ``hold11240``: -16.0 to +85.9 ps, hold
  60.0 to 17.1 ps). Useful skew moved no flop.
* Global route: its hold repair put a new HB4xp67 (``hold12777``, three
  loads) on the same net, and ``disp_ready`` read -59.3 ps there and
  -47.0 ps at 9_final. The global route script is shared with the tile, so
  the relief does not run there.
* ECO: 4 of 4 hold cells on setup misses became BUFx6f (``hold12777``:
  -39.6 to +69.4 ps, hold 57.3 to 19.1 ps). Useful skew moved 19 flops, no
  port register among them.

A long-hop split that failed
----------------------------

At commit ``589f871`` the ECO also put a BUFx12f halfway along each hop
over 100 um on the worst path into a tile pin under its 20 ps margin. It
found five hops of 102 to 148 um, all on tile 3's ``scan_en`` path, as
the probe on the old 9_final had. It could not be judged before the run:
the probe's placement estimates read every tile pin above the margin.
Routed, each half hop took 66 to 83 ps at SS, as the whole hop had
(``long_hop_2``: 83.3 ps into 16.4 fF), and tile 3's ``scan_en`` arrived
162 ps later. That sign-off gave:

::

  FAIL  slack        53 of 54 items passed, 331 s
        fail setup/capture/SS: -0.15798 ns (at least 0), scan_en to g_tile[3].u_tile/scan_en; 3 of 13931 endpoints miss, by 0.3065 ns in all
  PASS  clocks       18 of 18 items passed, 571 s

The run was stopped during DRC, and commit ``57cca77`` took the split out.
Why the half hops were as slow as the whole ones was not found; their
routes were not read.

The run at ``57cca77``
----------------------

From the ECO on, the stages ran again at ``57cca77``; the stages before it
are those of ``78c9088`` above. The ECO took the tile reset register one
tree level earlier and gave each plane clock its own buffer, as before, and
then:

* 4 of 4 hold cells on setup misses became BUFx6f (``hold12777``:
  -39.6 to +69.4 ps, hold 57.3 to 19.1 ps).
* Useful skew moved 19 flops, none of them a port register (39 in
  runs/hsr_views.rst, ``disp_count[2]`` among them).
* 81 new or resized cells, and a full reroute. Its detailed route carried
  two M3 spacing violations from the 18th iteration to the 64th and
  stopped with them.
* 11_vt swapped 10 cells; the flow's worst setup was +11.0 ps and hold
  +3.9 ps.

::

  FAIL  routing      5 of 6 items passed, 563 s
        fail rules/Metal_Spacing/M3: 2 in .../routing/violations.txt: inst:g_tile[0].u_tile and net10000 at 40.797 60.232 um, inst:g_tile[0].u_tile and net10000 at 98.541 60.232 um
  PASS  clocks       18 of 18 items passed, 555 s
  PASS  drc          3 of 3 items passed, 2191 s
  SIGNOFF FAIL hsr_top (not signed off): 27 passed; failed: routing

The tile's sign-off ran again on the unchanged tile: SIGNOFF PASS, 26
checks, the figures of runs/hsr_closure.rst.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/hsr_views.rst)
     - after (this run)
   * - top sign-off
     - FAIL on clocks, 27 checks pass
     - FAIL on routing (two M3 spacing violations), 27 checks pass
   * - port skew, func SS / TT / FF
     - 100.4 ps at SS; 3 of 449 over at SS and TT, 1 at FF
     - 18.7 / 17.8 / 17.6 ps, 0 of 449 over (at most 44.4)
   * - top setup, func SS / TT / FF
     - +10.8 / +153.1 / +207.3 ps
     - +11.0 / +163.6 / +204.6 ps
   * - top setup, capture SS / shift SS
     - +3.7 / +89.6 ps
     - +11.2 / +820.6 ps
   * - top hold, FF / SS / TT (every mode)
     - +3.1 / +25.9 / +13.9 ps (+2.0 in shift and capture at FF)
     - +3.9 / +24.6 / +11.0 ps
   * - slew, SS
     - 0.302 ns
     - 0.298 ns
   * - top clk insertion and skew, SS
     - 626.7 / 676.4 / 782.1 ps, 155.4 ps
     - 627.2 / 676.0 / 736.9 ps, 109.6 ps
   * - top clk insertion and skew, FF
     - not in the record
     - 377.1 / 405.7 / 441.5 ps, 64.4 ps
   * - tile flops from the top's mean, func
     - -4.0 to -11.9 ps at SS, +2.2 to +23.2 at FF
     - -3.5 to -10.6 ps at SS, +3.1 to +21.7 at FF (pass, 25 ps)
   * - SLVT share, top
     - 20.11%
     - 20.06%
   * - flat setup, func SS
     - +10.7 ps (the top on the view +10.8)
     - +10.0 ps (the top on the view +11.0)
   * - flat setup, capture SS
     - -1.5 ps on ``scan_en`` into tile 3 (view +3.7)
     - +6.8 ps on ``scan_en`` into tile 3 (view +11.2)
   * - flat, shift SS / func FF, shift FF, capture FF
     - pass
     - +68.3 ps / pass; worst flat hold +3.5 ps at FF
   * - top IR, VDD / VSS, functional
     - 1.93% / 1.44%
     - 1.922% / 1.439%
   * - top IR, VDD / VSS, shift at 1.25 x
     - 2.227% / 2.122%
     - 2.220% / 2.122%
   * - top power (TT)
     - 175.3 mW
     - 175.3 mW

reset-sim, scan-sim at both levels and every physical-report case passed.
scan-capture-sim passed: the good sequence unloaded with no mismatch, and
the faulty one failed on tiles 6 and 7 (1,307 and 1,546 mismatches) and on
2 of the 71 core flops fed from ``scan_clk3`` flops. shift-ir and ir-maps
passed; the maps in runs/ are of this run, as are the pictures of the
routed top and its clock tree. The tile's IR figures are those of
runs/hsr_views.rst.

How the checks ran
------------------

* The tile's sign-off ran alone, during the top's route. The top's sign-off
  ran beside reset-sim, scan-sim, scan-capture-sim and physical-report;
  then flat-timing, whose func SS case ran from make and the other five
  side by side with the same command, and shift-ir with ir-maps.
* A first attempt at that overlap ran two makes on the build folder at
  once. Both evaluated the stage stamps, the tile's synthesis stamp was
  written twice and its synthesis ran again (its netlist came out with the
  same checksum), and both ran the top's 11_vt stage at the same time. Both
  were stopped, and 11_vt and its GDS were made again by one make before the
  sign-off above. Every later make ran alone.
* make handoff was not run.

What failed or went unchecked
-----------------------------

* Top sign-off fails on routing: two M3 spacing violations between
  ``net10000`` and tile 0's abstract. The DRC of the GDS passes. The next
  step is to destroy that net's wires and route it again from its stored
  guides in the 11_vt stage; a trial of that was still in the router's
  preparation when this record was written.
* Flat capture at SS passes by 6.8 ps where the top on the tile's view
  reads 11.2 ps: the view's ``scan_en`` check assumes 30 ps of transition,
  and the pin had 42.5 ps in runs/hsr_views.rst. It was not measured in
  this run.
* The long-hop split of ``589f871`` failed, and why the half hops were as
  slow as whole ones was not found.
* The global route stage's hold repair still places hold cells on shared
  nets; only the clock stage and the ECO relieve them, since that script
  serves the tile too.
* The resolver's registers are clocked after the register mean at every
  corner (``disp_count[2]`` 45 ps after the port reference at FF on the
  9_final of runs/hsr_views.rst), which is why ``disp_ready`` needs hold
  delay at all. The tree was not changed.
* Every make call reruns 11_vt, since its SPEF copy keeps the ECO's date.

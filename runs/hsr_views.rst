Tile views with derates, and the top rebuilt on them
====================================================

The clean rebuild (runs/hsr_closure.rst) left flat setup at -16.4 ps into
tile 7 and -5.6 ps out of tile 3, where the top's sign-off on the tile's
view read +11.2 and +9.3 ps, and the tiles' flops 31 to 42 ps ahead of the
top's in make physical-report. All three came from the tile's Liberty view
and from two definitions of the tile's insertion delay.

This run kept the tile of that rebuild. Its stages were built at commit
``a271902``, and the sha256 lists in its stage stamps still matched every
input at commit ``fba0edc``, so make left them alone. The top was rebuilt
by ``make signoff`` from its views to GDS at ``fba0edc``, then signed off,
and the own checks and make handoff ran on the result. It is not a run of
one commit from an empty build folder. Top figures rest on the tile's views
and the typical-only fakeram7_256x34 model, so they are estimates.

Cause
-----

* write_timing_model leaves out the SDC's derates. The view gave ``rst`` a
  setup of 131.2 ps at SS, the underated sum of 362.5 ps to the drain
  ``start`` register, 28.1 ps of library setup and 259.4 ps of clock tree.
  The derated paths ask 162.3 ps. The top derates the view's delay arcs but
  not its checks.
* The view was written with no slew at ``clk``. The routed top gives 41 to
  53 ps there, which adds 12.4 ps to the tile's tree at SS. Flat, the drain
  outputs left the tile that much later.
* balance_clocks.tcl aimed the top's flops at the view's
  max_clock_tree_path (290.9 ps, the latest register, underated), while
  physical-report compared against the midpoint of the view's two clock
  tree paths (253.7 ps). Flat timing measured the tiles' register means
  4.3 to 14.9 ps before the top's, so the window miss was the report's.
* write_timing_model's clock-to-output arcs depend on the session. Written
  after another timing query, the same tile's arcs came out 46.5 ps later
  at every load, against the tile's own timing of ``drain_data[47]``.

Fix
---

* scripts/view_checks.tcl measures every setup and hold check of the view in
  the tile's session, with derates, 45 ps at ``clk`` and 30 ps at the
  inputs, and writes those values into the view. It first measures without
  derates and slews and stops unless every value equals the written one
  within 0.5 ps (1,204 values, 0.00 ps apart). Given a view with one value
  moved by 1 ps, it stopped with "rst setup rise: measured 130.14 ps without
  derates, the view has 131.13847".
* The clock-to-output arcs move by what the 45 ps slew adds to the tree's
  mean (12.4 ps at SS, 7.7 ps at FF). The model is written first in its
  session.
* The tile's insertion delay is the mean late arrival at its registers with
  derates and the clock slew (280.4 ps at SS, 209.3 at TT, 168.1 at FF),
  written beside the views. The balance and the report both use it.
* physical-report measures insertion in shift with ``scan_en`` free, since
  OpenSTA passes no edge through a clock gate whose test enable is held.

On the routed top of the rebuild, before this run, the new SS view read
into-tile setup -15.2 ps and out-of-tile -3.7 ps, against flat timing's
-16.4 and -5.6 ps (the old view read +11.2 and +9.3 ps).

The run
-------

* Clock stage: the core tree took 14 delay buffers, as before, with its
  flops at 689.2 ps against the tiles' 686.2 ps (placement estimates).
* 9_final, flow constraints: worst -56.8 ps on ``disp_ready`` into
  ``u_resolver/disp_count[2]``, and ``scan_en`` into the tiles, which only
  the flow's constraints time.
* ECO stage: the tile reset register one tree level earlier, a buffer of
  its own for each plane clock, useful skew on 39 flops (one of them
  ``disp_count[2]``, four cells), 83 new or resized cells, and a full
  reroute. 11_vt swapped 23 cells.

::

  FAIL  clocks       15 of 18 items passed, 612 s
        fail port_skew/func/SS/clk: 0.10042 ns (at most 0.044445),
        u_resolver/disp_count[2]$_SDFF_PP0_/CLK at 0.7359, mean 0.6355; 3 of 449 port registers over
  SIGNOFF FAIL hsr_top (not signed off): 27 passed; failed: clocks

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs/hsr_closure.rst)
     - after (this run)
   * - top sign-off
     - PASS, 28 checks
     - FAIL on clocks (port skew 100.4 ps against 44.4 ps), 27 checks pass
   * - top setup, func SS / TT / FF
     - +9.3 / +136.4 / +177.5 ps
     - +10.8 / +153.1 / +207.3 ps
   * - top setup, capture and shift SS
     - +69.7 ps
     - +3.7 ps capture, +89.6 ps shift
   * - top hold, func FF / SS / TT
     - +6.1 / +28.3 / +15.0 ps
     - +3.1 / +25.9 / +13.9 ps (+2.0 ps at FF in shift and capture)
   * - flat setup, func SS
     - -16.4 ps
     - +10.7 ps (the top on the view +10.8 ps)
   * - flat, func FF, shift SS and FF, capture FF
     - pass
     - pass; worst flat hold +3.1 ps at FF
   * - flat setup, capture SS
     - pass
     - -1.5 ps on ``scan_en`` into tile 3 (the top on the view +3.7 ps)
   * - tile flops from the top's mean, func
     - -30.9 to -41.7 ps at SS (FAIL), -8.3 to +9.6 at FF
     - -4.0 to -11.9 ps at SS, +2.2 to +23.2 ps at FF (pass, 25 ps)
   * - top clk insertion and skew, SS
     - 638.1 / 680.1 / 719.9 ps, 81.8 ps
     - 626.7 / 676.4 / 782.1 ps, 155.4 ps
   * - top IR, VDD / VSS
     - 1.921% / 1.439%
     - 1.93% / 1.44%
   * - top power (TT)
     - 175.1 mW
     - 175.3 mW

The tile is that of the rebuild and its sign-off gave SIGNOFF PASS again
(26 checks). reset-sim, scan-sim at both levels and every physical-report
case passed. scan-capture-sim passed: the good sequence unloaded with no
mismatch, and the faulty one failed on tiles 6 and 7 (1,307 and 1,546
mismatches) and on 2 of the 71 core flops fed from ``scan_clk3`` flops.
make shift-ir and ir-maps passed. The maps in runs/ are of this run.

.. list-table::
   :header-rows: 1

   * - level, workload
     - VDD
     - VSS
     - limit
     - worst place
   * - tile, functional
     - 0.136%
     - 0.134%
     - 0.3%
     - ``clkbuf_3_3__f_clk_regs``
   * - tile, shift at 1.25 x
     - 0.173%
     - 0.207%
     - 0.375%
     - the drain buffer's clock buffers
   * - top, functional
     - 1.931%
     - 1.439%
     - 2.1%
     - plane ``u_plane_bank1_view1`` (VDD), tile 7 (VSS)
   * - top, shift at 1.25 x
     - 2.227%
     - 2.122%
     - 2.625%
     - as functional

What failed or went unchecked
-----------------------------

* Top sign-off fails on port skew. useful_skew.tcl moves capture flops
  without regard to the window that sign-off holds port registers to. The
  next run must cap each port register's delay cells at that window. A cap
  written in this pass could not list the port registers (all_fanout is not
  in OpenROAD's Tcl) and was taken out before it ran.
* The skew rise from 81.8 to 155.4 ps at SS comes from the same useful skew.
* Flat capture setup at SS misses by 1.5 ps on ``scan_en`` into the tiles,
  where the view reads +3.7 ps. The view's 30 ps input slew is likely under
  what the ``scan_en`` tree gives. Not checked.
* make handoff wrote 14 files a level and read each back, then failed, as
  it must, on the top's sign-off verdict.
* The tile's sign-off in this run ran the bench of commit ``fba0edc``. The
  workload spacing check (commit ``b8e401f``) came later; with it the tile's
  bench, mutants and coverage pass when run alone.

Release run: make signoff from an empty build folder
====================================================

A fresh clone of commit ``97996ad``, with build/ a link to a new, empty
folder, ran ``make signoff`` on 15 cores. Top figures rest on the tile's
Liberty views and the typical-only fakeram7_256x34 model, so they are
estimates.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start and end (UTC)
   * - tile, 1_synth to 10_eco and GDS
     - ``97996ad``
     - 04:31 to 05:27
   * - tile ``signoff run --record``
     - ``97996ad``
     - 05:27 to 05:46
   * - top, views to 11_vt and GDS
     - ``97996ad``
     - 05:29 to 07:03
   * - own checks, first start (stopped, see below)
     - ``97996ad``
     - 07:03 to 07:06
   * - own checks, second start (stopped, see below)
     - not committed
     - 07:06 to 07:07
   * - tile views written again (``make top-views``)
     - ``4665211``
     - 07:10 to 07:11
   * - own checks: top ``signoff run --record``, reset-sim, scan-sim,
       scan-capture-sim, physical-report, then flat-timing and shift-ir,
       then ir-maps
     - ``4665211``
     - 07:11 to 08:00
   * - tile ``signoff run --release``
     - ``97996ad``
     - 05:53 to 06:09
   * - top ``signoff run --release``
     - ``4665211``
     - 07:43 to 08:38
   * - make handoff
     - ``4665211``
     - 08:01 to 08:14

The first start of the own checks ran two makes on the build folder at
once (``signoff-top`` beside ``layout-checks``, which started a make of its
own). Both found the views stamp changed, because the first make had looked
up the tile's SPEF before the tile existed, and both wrote the tile views
again; and the two wrote the stage stamps at the same time, which left the
tile's 3_pdn stamp empty. The makes were stopped at 07:06, and make deleted
the view files it had been writing. A second start at 07:06, from a first
version of the fix that also changed flow/hsr_top/rules.mk, ran the tile's
3_pdn stage again on its empty stamp (its database came out with the same
checksum as before, so no later tile stage ran) and was stopped at once:
rules.mk is an input of the top's stages from the clock tree on, so that
version would have rebuilt them. It never landed. Commit ``4665211``
changes only the Makefile: own-checks runs three makes one after another.
At ``4665211`` every input hash in the 22 stage stamps of both levels was
checked against its file and matched (the view files aside, which were
missing); ``make top-views`` wrote the views again with the checksums that
the stamps held, and the own checks then ran. Every database that the
checks read is the one that ``make signoff`` of ``97996ad`` built;
``4665211`` differs from ``97996ad`` in the Makefile's own-checks rule and
in documents only.

The one change since the previous run
-------------------------------------

The previous run (runs/hsr_top_window.rst, ECO stage at commit
``57cca77``) left the top's sign-off failing on routing: two M3 spacing
violations between ``net10000`` and tile 0's abstract, which the ECO
stage's detailed route kept from its 18th to its 64th iteration.

Cause. The M2 track that runs along the south and north edge of a tile or
plane lies within 32 nm of the edge. A via from it up to M3 ends 16 nm from
the abstract's M3 obstruction, where M3 needs 18 nm. The route took that
track for a long hop under tile 0 and kept it.

Fix (commit ``97996ad``). flow/hsr_top/eco.tcl closes a 32 nm band of M2
along the south and north edge of every tile and plane while the ECO's
detailed route runs, and removes the blockage after it. In this run the
ECO's route went 11,504, 2,215, 1,674, 270, 41, 15, 15, 3, 3, then 1 for
nine iterations and 0 at the 19th, with no antenna violation. The same
commit gives 11_vt's SPEF copy the time of writing, so that make no longer
runs 11_vt again on every call.

What the ECO stages still change
--------------------------------

* Tile 10_eco: renames one net that kept a moved scan port's name; no cell
  changes and no reroute.
* Top 10_eco: 81 new or resized cells and a full detailed route. 4 of 4
  hold cells on setup misses became BUFx6f (``hold12777``: setup -39.6 to
  +69.4 ps, hold 57.3 to 19.1 ps); useful skew moved 19 flops, none a port
  register (510 port registers, latest arrival 732.4 ps); the spine's
  ``tile_rst`` register one tree level earlier; each plane's clock on a
  buffer of its own.
* Top 11_vt: 10 cells to a faster threshold; the flow's worst setup then
  read +10.7 ps and hold +3.9 ps, where sign-off reads +10.7 ps and +3.9 ps
  (the flow's port reference is sign-off's, L11 in "Sculpin-HSR design
  review").

Verdicts
--------

::

  SIGNOFF PASS hsr_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hsr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hsr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults   (--release)
  SIGNOFF PASS hsr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults   (--release)

The lock check has nothing to compare inside the clone; in the project's
own checkout ``signoff run --only lock`` passes on both levels.
runs/hsr_release_signoff_summary.txt has each run's check lines and slack
table. signoff/pending is empty. Every own check passed: reset-sim, scan-sim
(tile 38 s, top 457 s), scan-capture-sim (503 s), physical-report (every
case), shift-ir, flat-timing (every mode at SS and FF) and ir-maps.

Slack per mode and corner
-------------------------

Worst slack of sign-off's setup checks (register and output paths) and hold
checks, in ps: the worse of each mode and corner's ``setup`` and
``output_setup`` items in the run's report, where the slack table that the
command prints gives register paths alone (the tile's func TT and FF read
+245.1 and +356.4 ps there, its shift FF +1,080.7 ps, and their output paths
+210.7, +245.4 and +1,072.2 ps). No endpoint misses, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - tile, func
     - +23.8 / +210.7 / +245.4
     - +21.4 / +12.7 / +4.5
   * - tile, shift
     - +911.6 / +1,021.5 / +1,072.2
     - +21.4 / +12.7 / +4.5
   * - tile, capture
     - +399.9 / +637.8 / +764.8
     - +21.4 / +12.7 / +4.5
   * - top, func
     - +10.7 / +163.2 / +205.0
     - +24.6 / +11.0 / +3.9
   * - top, shift
     - +87.3 / +380.4 / +535.9 (register paths +820.5 at SS)
     - +24.6 / +11.0 / +3.9
   * - top, capture
     - +13.4 / +342.4 / +528.0
     - +24.6 / +11.0 / +3.9

Flat timing (make flat-timing: both netlists, each copy's SPEF, sign-off's
constraints), in ps, against the top on the tile's views and the tile alone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup / hold
     - top setup / hold
     - tile setup / hold
     - worst flat setup path
   * - func SS
     - +9.9 / +21.1
     - +10.7 / +24.6
     - +23.8 / +21.4
     - ``u_spine/tile_rst`` into tile 7's drain ``start``
   * - shift SS
     - +68.3 / +24.6
     - +87.3 / +24.6
     - +900.9 / +31.3
     - tile 3 to ``scan_out[15]``
   * - capture SS
     - +9.1 / +21.1
     - +13.4 / +24.6
     - +399.9 / +21.4
     - ``scan_en`` into tile 3
   * - func FF
     - +205.0 / +3.5
     - +205.0 / +3.9
     - +245.4 / +4.5
     - ``depth_ready`` into the resolver
   * - shift FF
     - +522.5 / +3.9
     - +535.9 / +3.9
     - +1,071.3 / +9.4
     - tile 7 to ``scan_out[30]``
   * - capture FF
     - +522.5 / +3.5
     - +528.0 / +3.9
     - +764.8 / +4.5
     - tile 7 to ``scan_out[30]``

The worst flat hold at FF, +3.5 ps, is inside tile 0, where the tile alone
reads +4.5 ps (L12 in "Sculpin-HSR design review").

Physical report, IR and power
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_tile``
     - ``hsr_top`` (estimate)
   * - outline
     - 89.964 x 126.090 um (11,344 um2, goal 12,400), aspect 1.402
     - 208.170 x 578.880 um (120,505 um2, goal 131,000)
   * - utilization
     - 60.6% cells, 61.0% with taps (60%, -3/+5)
     - 3.6% cells, 16.1% of the core outside macros (reported only)
   * - SLVT share (at most 25%)
     - 21.65%
     - 20.06%
   * - ``clk`` insertion min / mean / max, skew, SS
     - 263.6 / 289.8 / 328.3 ps, 64.7 ps
     - 627.2 / 675.9 / 736.9 ps, 109.6 ps
   * - ``clk`` insertion min / mean / max, skew, FF
     - 153.1 / 169.5 / 203.1 ps, 50.0 ps
     - 377.1 / 405.6 / 441.5 ps, 64.4 ps
   * - ``reg_clk`` SS / FF
     -
     - 707.1 / 709.7 / 712.3 ps, 5.2 ps / 424.2 / 426.4 / 428.4 ps, 4.2 ps
   * - ``scan_clk0`` in shift, SS / FF
     -
     - 648.9 / 699.1 / 788.4 ps, 139.5 ps / 389.5 / 418.9 / 472.9 ps, 83.4 ps
   * - port skew, func SS (sign-off, at most 44.4 ps)
     - 37.5 ps
     - 18.7 ps, 0 of 449 port registers over
   * - tiles' flops from the top's ``clk`` mean (25 ps window)
     -
     - -3.5 to -10.5 ps at SS (spread 7.0), +3.1 to +21.8 ps at FF (spread 18.7)
   * - scan balance (within 5%)
     - 4 chains of 1,682
     - 32 tile chains of 1,682; top chains of 63, 1,233, 1,233, 1,232
   * - IR functional, VDD / VSS (limit 0.3% / 2.1%)
     - 0.136% / 0.134%
     - 1.922% / 1.439%
   * - IR shift at 1.25 x, VDD / VSS (limit 0.375% / 2.625%)
     - 0.173% / 0.207%
     - 2.220% / 2.122%
   * - power, workload at TT
     - 16.64 mW
     - 175.3 mW
   * - worst slew at SS (at most 0.32 ns)
     - 0.243 ns
     - 0.298 ns

The worst top drops lie at ``u_drain/u_plane_bank1_view1`` (VDD) and over
tile 7 (VSS); the tile's at its clock buffers. The maps in runs/
(hsr_tile_ir_functional.png, hsr_tile_ir_shift.png,
hsr_top_ir_functional.png, hsr_top_ir_shift.png) are of this run.

Shift to capture (S4)
---------------------

scan-capture-sim loaded the 36 chains (57,585 flops) on the staggered
copies, stopped, dropped ``scan_en`` at 4,207.19 ns, gave the aligned
capture edge at 4,210 ns, raised ``scan_en`` and unloaded. The good sequence
unloaded every group with 0 mismatches. The faulty sequence (``scan_en``
falling at 4,206.56 ns, before copy 3's last staggered edge at 4,206.875 ns)
failed on tile 6 (1,307 mismatches), tile 7 (1,546) and 2 of the 71 core
flops fed from ``scan_clk3`` flops, with 0 mismatches elsewhere.

Results against the previous run
--------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - before (runs/hsr_top_window.rst, stages of several commits)
     - after (this run, one commit from an empty folder)
   * - top sign-off
     - FAIL on routing, two M3 spacing violations; 27 checks pass
     - PASS, 28 checks
   * - tile sign-off
     - PASS, 26 checks (the tile of runs/hsr_closure.rst)
     - PASS, 26 checks; --release PASS, 27
   * - tile utilization and outline
     - 60.6% cells, 61.0% with taps; 89.964 x 126.090 um
     - the same
   * - flat timing, func / capture SS setup
     - +10.0 / +6.8 ps
     - +9.9 / +9.1 ps
   * - flat hold, FF
     - +3.5 ps
     - +3.5 ps
   * - top setup, func SS / TT / FF
     - +11.0 / +163.6 / +204.6 ps
     - +10.7 / +163.2 / +205.0 ps
   * - top setup, capture SS
     - +11.2 ps
     - +13.4 ps
   * - top hold, FF
     - +3.9 ps
     - +3.9 ps
   * - top clk insertion, skew, SS
     - 627.2 / 676.0 / 736.9 ps, 109.6 ps
     - 627.2 / 675.9 / 736.9 ps, 109.6 ps
   * - IR, top functional VDD / VSS
     - 1.922% / 1.439%
     - 1.922% / 1.439%
   * - make handoff
     - not run
     - HANDOFF PASS, 14 files a level, each read back

Compared with the start of the closure pass (runs/hsr_closure.rst, before
column): tile utilization 65.6% to 60.6%, flat setup -0.7 to +9.9 ps, flat
hold -0.2 to +3.5 ps, tiles 0 and 1 at -112 ps from the top's mean to every
tile within 25 ps, the top's skew 136.3 to 109.6 ps at SS.

Hand-off
--------

``make handoff`` wrote build/handoff/LEVEL with a manifest and read every
view back (HANDOFF PASS). Sizes in bytes:

.. list-table::
   :header-rows: 1

   * - file
     - ``hsr_tile``
     - ``hsr_top``
   * - GDS
     - 72,630,482
     - 128,886,074
   * - LEF
     - 62,283
     - 9,896,796
   * - Liberty SS / TT / FF
     - 255,824 / 255,726 / 255,585
     - 436,737 / 436,011 / 435,305
   * - netlist, logical / for LVS
     - 10,313,494 / 14,959,203
     - 4,565,894 / 12,867,208
   * - SPEF, each of SS / TT / FF
     - 75,830,469
     - 48,530,040
   * - SDC func / shift / capture
     - 2,179 / 1,646 / 1,664
     - 3,474 / 2,955 / 3,261
   * - scan chain description
     - 366,207
     - 4,053,374
   * - manifest.json
     - 10,722
     - 13,217

The manifest names for each level the stage and the first commit whose
scripts match every stage's inputs (tile ``a271902``, top ``97996ad``,
both unchanged up to ``4665211``), and marks the top's views as estimates.
ASAP7 has one set of extraction rules, so the three SPEF files of a level
are the same size.

What failed or went unchecked
-----------------------------

* The first start of the own checks raced on the stamps (above); the fix is
  in ``4665211``. The views rule still looks up the tile's SPEF when make
  starts, so a make signoff from an empty folder writes the tile views twice,
  with the same content. It was left as it is, since rules.mk is an input of
  the top's stages from the clock tree on and a change would have rebuilt
  them.
* The top's trunk was not shortened: the top's flops still sit about
  676 ps down the tree at SS, and the port paths carry 5% OCV on that
  latency (L3).
* Flat capture setup at SS reads +9.1 ps where the top on the tile's view
  reads +13.4 ps (``scan_en`` into tile 3): the view's check assumes a 30 ps
  transition at the pin.

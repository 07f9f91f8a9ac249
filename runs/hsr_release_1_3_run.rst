Release 1.3: the top's clock balanced at both corners
=====================================================

Release 1.3 is release 1.2 with the top laid out again from its clock tree
stage. Sign-off passes at both levels and the tile clock window is met, but
make flat-timing fails on one hold path in capture at FF (-1.4 ps), so the
top is not signed off. The one change is in flow/hsr_top/balance_clocks.tcl (commit
``04ee0a6``): the delay lines that balance the tile pairs and the roots of
the top's core and register trees are SLVT. Sources, constraints, the
tile and the top's stages up to placement are release 1.2's. Top figures
rest on the tile's Liberty views and the typical-only fakeram7_256x34
model, so they are estimates.

The cause
---------

Release 1.2's layout missed the tile clock window at FF (tiles 2 and 3
+28.8 and +29.3 ps after the top's ``clk`` mean, against 25 ps), while
every tile lay within -8.8 to -1.1 ps at SS. A trace of the clock paths on
its routed database, one corner loaded a session, gave the delay from the
common clock buffer to each tile's pin and to the top's flops:

.. list-table::
   :header-rows: 1

   * - path
     - SS
     - FF
     - FF / SS
   * - to tile 0's pin (five LVT BUFx12 ahead of the mux)
     - 330.9 ps
     - 206.8 ps
     - 0.625
   * - to tile 2's pin (the mux, four long-wire repeaters up the channel)
     - 333.4 ps
     - 230.7 ps
     - 0.692
   * - to a top flop (14 LVT BUFx12 at the core root, then the tree)
     - 610.1 ps
     - 366.0 ps
     - 0.600
   * - one LVT BUFx12 of a delay line
     - 23.5 ps
     - 14.2 ps
     - 0.604

The tile's own insertion scales at 0.600 (280.4 and 168.1 ps). Each of the
four long-wire hops to the upper pairs carries about 15 ps of wire delay,
which does not scale between corners, so those branches scale at 0.69
against the top's 0.60, and a balance made at SS leaves them about 30 ps
late at FF. No choice of LVT delay lines can correct that, since they scale
as the top's tree does.

Swapping the 14 core-root buffers of that database to SLVT (a trial on a
copy) moved the top's flops 44.6 ps earlier at SS and 9.7 ps at FF: an SLVT
BUFx12 there gives about 20.3 ps at SS and 13.5 at FF. A line of SLVT that
restores the SS delay therefore ends about 1.3 ps later at FF per buffer.
The balance now builds every delay line of the tile pairs and of the core
root in SLVT (BUFx12, then BUFx4 for the rest), and the register root with
as many SLVT buffers as the core root and LVT for the rest, so that the two
roots keep the relation at FF that LVT lines gave them (``reg_clk`` 1.8 ps
after ``clk`` at FF, 3.2 ps after at SS). The clock stage run on a scratch
copy of release 1.2's placed database, with the change, estimated the
tiles' flops at -4.7 to +0.1 ps from the top's at FF and -7.7 to +8.3 ps at
SS (the same estimate on release 1.2's tree: +3.3 to +19.5 and -9.0 to +0.9
ps), and the run went ahead.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start and end (UTC)
   * - clock stage trial on a scratch copy of release 1.2's 5_place.odb
     - the content of ``04ee0a6``
     - 21:26 to 21:35
   * - ``make top-gds``: the tile views (written again, the same content,
       so synthesis to placement did not run again), 6_cts to 11_vt and GDS
     - ``04ee0a6``
     - 21:39 to 23:57
   * - ``make own-checks``: top ``signoff run --record`` beside reset-sim,
       scan-sim, scan-capture-sim and physical-report, then flat-timing and
       shift-ir, then ir-maps
     - ``04ee0a6``
     - 23:57 to 01:19
   * - top ``signoff run --release`` in a clean clone, with its own
       ``--out``
     - ``d385586``
     - 00:05 to 02:05
   * - ``make handoff``, with this record's documents and the pending row
       not yet committed
     - ``d385586``
     - 01:16 to 01:33

``d385586`` empties signoff/pending (the tile clock window row) and
changes nothing that a stage or a check of the command reads besides that
list. The tile is release 1.0's, built at ``abd5e2b``; its sign-off, SIGNOFF
PASS with 27 checks in release 1.2's ``make signoff`` of ``402ecb5``, was not
run again, since no tile input changed.

What the stages did
-------------------

* 6_cts: the builder's 37 delay buffers removed; tile pairs 0 and 2 got five
  SLVT BUFx12 and one SLVT BUFx4 each, pairs 1 and 3 none; the core root 16
  SLVT BUFx12, the register root 16 SLVT and 10 LVT BUFx12. After repair,
  setup +14.2 ps and hold +7.4 ps (estimates; release 1.2: +13.1 and +8.2).
* 7_grt: no overflow; setup +19.0 ps, hold +15.0 ps.
* 8_route: 0 violations.
* 9_final: setup +12.2 ps (``u_spine/tile_rst`` into tile 3), hold +9.0 ps
  (release 1.2: +8.1 and +10.1).
* 10_eco: useful skew moved 21 flops later (558 port registers, latest
  arrival 736.1 ps), 68 new or resized cells, detailed route to 0
  violations.
* 11_vt: worst setup +4.8 ps against the 10 ps margin; one round swapped 20
  cells (19 LVT to SLVT, one RVT to LVT). The flow then read setup +10.9 ps
  and hold +6.4 ps, where sign-off reads +10.9 and +6.4 ps.

Verdicts
--------

::

  SIGNOFF PASS hsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (make own-checks, 04ee0a6)
  SIGNOFF PASS hsr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record   (release 1.2, 402ecb5)
  SIGNOFF FAIL hsr_top (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt   (--release, d385586)
  HANDOFF PASS: hsr_tile, hsr_top   (make handoff, d385586)

The release run failed only on faults: its planted flat-timing fault
(``flat_timing_spine_cap``) needs make flat-timing to pass on the clean
copy first, and it fails there on the capture hold at FF described below
("the command fails without the fault: make: *** [Makefile:219:
flat-timing] Error 1"). Every other check passed, as in the record run;
lock is not applicable in a clone.

The top's record run counts 29 checks where release 1.2's clone run counted 28:
in the project's own checkout the lock check has the locked copy to compare
with, and passes.

Slack per mode and corner
-------------------------

Worst setup slack (register and output paths) and hold slack of the top's
sign-off, in ps, against release 1.2. No endpoint misses, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF, 1.3
     - setup SS / TT / FF, 1.2
     - hold SS / TT / FF, 1.3
     - hold SS / TT / FF, 1.2
   * - func
     - +10.9 / +149.2 / +190.6
     - +4.2 / +158.3 / +207.7
     - +28.6 / +15.9 / +8.5
     - +24.8 / +11.4 / +4.3
   * - shift
     - +74.6 / +383.1 / +543.2
     - +79.2 / +382.4 / +544.9
     - +28.6 / +15.9 / +6.8
     - +24.8 / +11.4 / +2.9
   * - capture
     - +71.7 / +383.1 / +543.2
     - +72.7 / +382.4 / +544.9
     - +28.6 / +15.9 / +6.4
     - +24.8 / +11.4 / +2.9

The worst func setup path is tile 3's ``drain_data[65]`` into
``u_drain/drain_word[65]`` (+10.9 ps at SS); ``u_spine/tile_rst`` into the
tiles, release 1.2's worst, no longer leads. Func hold at FF reads +8.5 ps
on ``u_drain/drain_word[6]`` to ``drain_word[28]``'s scan input; the worst
hold, +6.4 ps, is tile 5's ``drain_data[28]`` into ``u_drain`` in capture.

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
     - +8.4 / +20.8
     - +10.9 / +28.6
     - +23.8 / +21.4
     - tile 3's ``drain_data[65]`` into ``u_drain/drain_word[65]``
   * - shift SS
     - +67.2 / +28.6
     - +74.6 / +28.6
     - +900.9 / +31.3
     - tile 7 to ``scan_out[28]``
   * - capture SS
     - +65.0 / +20.8
     - +71.7 / +28.6
     - +399.9 / +21.4
     - ``scan_en`` into tile 3
   * - func FF
     - +190.6 / +3.2
     - +190.6 / +8.5
     - +245.4 / +4.5
     - ``depth_ready`` into the resolver
   * - shift FF
     - +497.7 / +6.8
     - +543.2 / +6.8
     - +1,071.3 / +9.4
     - tile 3 to ``scan_out[14]``
   * - capture FF
     - +497.7 / **-1.4**
     - +543.2 / +6.4
     - +764.8 / +4.5
     - tile 3 to ``scan_out[14]``

**make flat-timing fails** in capture at FF: tile 5's ``drain_data[28]``
into ``u_drain/drain_word[28]`` reads -1.4 ps flat, where the top on the
tile's views reads +6.4 ps on the same path (release 1.2: +3.4 ps flat on
tile 5's drain into ``u_drain``). Every other case passes; the worst flat
hold in func, +3.2 ps, lies inside tile 4, where the tile alone reads +4.5
ps.

The flat path, in ps::

  launch  scan_clk2 clock network 288.79, drain_data[28] CLK to QN 30.05, data arrival 451.03
  capture scan_clk0 clock network 449.40, uncertainty 8.00, hold 5.01, required 452.39, slack -1.36

The SLVT line at the core root comes after the core clock mux, so it delays
the top's flops in every mode. In func the tile pairs' own lines follow it;
in capture and shift the tiles take their scan clocks at their muxes, with
no line, so at FF the top's flops there moved later against the tiles:
sign-off's mean ``scan_clk0`` arrival at the top's registers in capture is
416.3 ps at FF and 661.6 ps at SS, against 390.3 and 650.8 ps in release
1.2. The flow's hold repair, which times the top on the tile's views,
mended this path to +6.4 ps. Why flat timing reads 7.8 ps less than the
views here was not traced in this run; the 5% early derate on the tile's
own tree (about 8 ps of its 168 ps at FF), which the view's output arcs may
not carry, is one candidate. The miss is listed in signoff/pending, and the
top is not signed off until it is closed.

Own checks and physical report
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_top`` (estimate), 1.3
     - ``hsr_top``, 1.2
   * - cells after synthesis / placed, cell area
     - 20,113 / 27,806, 4,369.1 um2
     - 20,113 / 27,782, 4,366.5 um2
   * - SLVT share (at most 25%)
     - 22.31%
     - 22.19%
   * - ``clk`` insertion min / mean / max, skew, SS
     - 634.0 / 682.9 / 751.0 ps, 117.1 ps
     - 634.7 / 674.9 / 743.2 ps, 108.4 ps
   * - ``clk`` insertion min / mean / max, skew, FF
     - 400.8 / 429.9 / 468.7 ps, 67.9 ps
     - 383.1 / 404.2 / 446.9 ps, 63.8 ps
   * - tiles' flops from the top's ``clk`` mean (25 ps window)
     - -15.0 to +0.5 ps at SS, -9.1 to +3.1 ps at FF
     - -8.8 to -1.1 ps at SS; +4.4 to +29.3 ps at FF, tiles 2 and 3 over
   * - port skew, func SS (sign-off, at most 44.4 ps)
     - 18.1 ps, 0 of 481 port registers over
     - 22.2 ps, 0 of 481
   * - top scan chains (tile chains 1,682 each)
     - 79, 1,246, 1,246, 1,246
     - 79, 1,246, 1,246, 1,246
   * - IR functional, VDD / VSS (limit 2.1%)
     - 1.915% / 1.439%
     - 1.914% / 1.439%
   * - IR shift at 1.25 x, VDD / VSS (limit 2.625%)
     - 2.202% / 2.123%
     - 2.201% / 2.123%
   * - power, workload at TT
     - 175.4 mW
     - 175.3 mW
   * - worst slew at SS (at most 0.32 ns)
     - 0.314 ns
     - 0.308 ns

make physical-report passes in every mode at SS and FF at both levels. In
func (pins, then the tiles' flops against the top's ``clk`` mean)::

  SS  pins 387.5 to 403.0 ps   flops  -15.0 (tile 7) to +0.5 ps (tile 4), spread 15.5 ps
  FF  pins 252.7 to 264.9 ps   flops   -9.1 (tile 5) to +3.1 ps (tile 3), spread 12.2 ps

The upper tiles (2, 3, 6, 7) now lie 11 to 15 ps before the mean at SS,
where they lay 2 to 9 ps before it: the SS balance of the pairs ends within
a BUFx4 step of the target, and the lower pairs' lines overshoot by about
5 ps. The setup into the tiles did not suffer: the worst path into a tile
at SS reads +12.5 ps flat (``u_spine/tile_beat_data[27]`` into tile 7),
where release 1.2 read +1.8 ps.

reset-sim passes on both levels. scan-sim flushes every chain of both
levels. scan-capture-sim: the good sequence has 0 mismatches; the faulty
one fails on tiles 6 and 7 and on 2 of the 71 core flops fed from
``scan_clk3`` flops, as it should. shift-ir and ir-maps pass. flat-timing
fails in capture at FF (above).

Release 1.4: hold at the tiles' outputs held by the threshold swap
==================================================================

Release 1.4 is release 1.3's routed top with its threshold swap stage
(11_vt) run again. The one change is in flow/hsr_top/vt_swap.tcl (commit
``5db639f``): paths launched at a tile output are held to 12 ps of hold at
FF, by slower thresholds on their top cells. The stage swapped two more
cells than in release 1.3, and make flat-timing, which failed on one
capture hold path at FF in release 1.3, now passes in every mode and
corner. Sources, constraints, the tile and the top's stages up to 10_eco
are release 1.3's. Top figures rest on the tile's Liberty views and the
typical-only fakeram7_256x34 model, so they are estimates.

The cause
---------

Release 1.3's flat timing read -1.4 ps of hold in capture at FF on tile
5's ``drain_data[28]`` into ``u_drain/drain_word[28]``, where the top's
sign-off on the tile's views read +6.4 ps on the same path. The flat path
reaches the top's OR4 at 326.4 ps, the one on the views at 334.2 ps.

The tile's view has one clock-to-output arc an output. write_timing_model
takes it from the tile's latest path without derates, and
scripts/view_checks.tcl adds what a 45 ps ``clk`` slew adds to the tile's
tree. A session of the tile alone at FF (its netlist and SPEF, the view's
constraints, 0.72 fF on the output) gave these arrivals at
``drain_data[28]``, in ps:

.. list-table::
   :header-rows: 1

   * - ``clk`` slew
     - latest, derated
     - earliest, derated
   * - 0 ps
     - 213.3
     - 187.0
   * - 9 ps (the routed top's ``clk`` pin at FF)
     - 215.6
     - 189.0
   * - 45 ps
     - 222.1
     - 194.9
   * - 0 ps, no derates
     - 203.2
     - 196.8

The view's arc reads 210.4 ps at that load: 203.2 ps and 7.2 ps, near the
7.7 ps that the 45 ps slew adds to the tile's mean insertion at FF; the top derates it early to 199.9 ps, where the tile reaches
the output at 189.0 ps at the earliest. So the top's hold checks from a
tile output read about 10 ps too much at FF; flat timing, which times the
tile's own cells with the top's derates, read 7.8 ps less than the views on
this path. The next paths from tile outputs read +14.1 ps or more on the
views, about +6 ps flat.

The fix
-------

The views were not changed: that would lay the top out again from its
synthesis. The swap stage, which runs on the routed database and keeps
every wire, now holds paths launched at a tile output to a margin of their
own, 12 ps at FF on the views (the 7.8 ps and about 4 ps more). A top cell
on such a path takes the next slower threshold (SLVT to LVT to RVT), one
cell a path and round, the one with the most setup slack, and the swap is
undone where setup through it falls under the stage's 10 ps margin. The
session times the design in full after each swap: in a first trial its
incremental update reported setup at -2019.8 ps after the swaps, where a
new session read the written database at +10.9 ps.

A trial on a scratch copy of release 1.3's 10_eco, with a draft of the
stage that made the same two swaps, and flat timing on its netlist with
sign-off's SPEF (capture and func at FF, func at SS, shift at FF) passed
every case before the stage was changed in the build.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start and end (UTC)
   * - two trials of the swap stage on a scratch copy of release 1.3's
       10_eco (drafts of the code of ``5db639f``, which made the same two
       swaps), and flat timing on the first trial's netlist
     - ``5e2be9f`` with the drafts
     - 02:38 to 03:01
   * - ``make top-gds``: 11_vt and GDS (no other stage's inputs changed)
     - ``5db639f``
     - 03:07 to 03:10
   * - ``make own-checks``: top ``signoff run --record`` beside reset-sim,
       scan-sim, scan-capture-sim and physical-report, then flat-timing and
       shift-ir, then ir-maps
     - ``10c2959``
     - 03:10 to 04:42
   * - top ``signoff run --release`` in a clean clone, with its own
       ``--out``
     - ``10c2959``
     - 03:11 to 05:09
   * - ``make handoff``
     - ``10c2959``
     - 04:42 to 04:53
   * - ``make top-gds`` after the comment's correction: 11_vt and GDS
     - ``87453d6``
     - 05:10 to 05:13
   * - ``make handoff`` again: HANDOFF FAIL at once, since sign-off had
       not read the new GDS
     - ``87453d6``
     - 05:15
   * - ``make signoff-top`` (top ``signoff run --record``) on the rebuilt
       GDS
     - ``87453d6``
     - 05:15 to 06:14
   * - ``make handoff``
     - ``87453d6``
     - 06:16 to 06:28

``10c2959`` empties signoff/pending (the flat timing row) and changes
nothing else that a stage or check reads. Commit ``87453d6`` then
corrected a comment of flow/hsr_top/vt_swap.tcl, which had described the
view's arc as a late-derated arrival; ``make top-gds`` at ``87453d6``
wrote the same 11_vt netlist, DEF, database and SPEF byte for byte, and a
GDS whose records equal the signed-off one's once the write times in its
library and structure headers are masked (checked against a second stream
of the same DEF, since the first GDS was not kept). make handoff then
failed, as it should: it takes a level's GDS only where sign-off read that
very file, and the write times differ. The top's sign-off ran again on the
rebuilt GDS (SIGNOFF PASS, 29 checks, every figure of runs/signoff.csv as
in the run at ``10c2959``), and the hand-off after it. The tile is
release 1.0's, built at ``abd5e2b``; its sign-off, SIGNOFF PASS with 27
checks in release 1.2's ``make signoff`` of ``402ecb5``, was not run again,
since no tile input changed.

What the stage did
------------------

11_vt: worst setup +4.8 ps against the 10 ps margin; one round swapped the
same 20 cells as in release 1.3 (19 LVT to SLVT, one RVT to LVT). The hold
pass found one path from a tile output under 12 ps at FF, tile 5's
``drain_data[28]`` into ``u_drain`` (+6.4 ps), and took
``drain_foot_east_28`` (BUFx4) from LVT to RVT in its first round and
``wire9272`` (BUFx6f) in its second, with 134.7 and 123.9 ps of setup left
through them; the third round found no such path. The stage then read
setup +10.9 ps and hold +6.8 ps, where sign-off reads +10.9 and +6.8 ps.
The SLVT share is unchanged (6,204 of 27,806 cells).

Verdicts
--------

::

  SIGNOFF PASS hsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (make own-checks, 10c2959)
  SIGNOFF PASS hsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record   (make signoff-top, 87453d6)
  SIGNOFF PASS hsr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record   (release 1.2, 402ecb5)
  SIGNOFF PASS hsr_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt   (--release, 10c2959)
  HANDOFF PASS: hsr_tile, hsr_top   (make handoff, 10c2959)
  HANDOFF PASS: hsr_tile, hsr_top   (make handoff, 87453d6)

The release run's planted flat-timing fault (``flat_timing_spine_cap``,
ten times the capacitance of one spine wire) was caught: "the command
exited with 2 and printed 'FLAT FAIL setup_wns'". Lock is not applicable
in a clone; the record run's lock check passed.

Every own check passes: reset-sim, scan-sim, scan-capture-sim,
physical-report, flat-timing, shift-ir and ir-maps (make own-checks exit
status 0). runs/hsr_release_1_4_signoff_summary.txt holds the check lines.

Slack per mode and corner
-------------------------

Worst setup slack (register and output paths) and hold slack of the top's
sign-off, in ps, against release 1.3. No endpoint misses, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF, 1.4
     - hold SS / TT / FF, 1.4
     - hold SS / TT / FF, 1.3
   * - func
     - +10.9 / +149.2 / +190.6
     - +28.6 / +15.9 / +8.5
     - +28.6 / +15.9 / +8.5
   * - shift
     - +74.6 / +383.1 / +543.2
     - +28.6 / +15.9 / +6.8
     - +28.6 / +15.9 / +6.8
   * - capture
     - +71.7 / +383.1 / +543.2
     - +28.6 / +15.9 / +6.8
     - +28.6 / +15.9 / +6.4

Setup is release 1.3's in every mode and corner. The worst hold at FF in
capture is now ``u_regs/core_read_data[28]`` into ``reg_rdata[28]`` (+6.8
ps, as in shift); tile 5's ``drain_data[28]`` into ``u_drain`` reads +14.7
ps on the views (release 1.3: +6.4).

Flat timing (make flat-timing: both netlists, each copy's SPEF, sign-off's
constraints), in ps, against the top on the tile's views and the tile
alone:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat setup / hold
     - top setup / hold
     - tile setup / hold
     - worst flat hold path
   * - func SS
     - +8.4 / +20.8
     - +10.9 / +28.6
     - +23.8 / +21.4
     - inside tile 4
   * - shift SS
     - +67.2 / +28.6
     - +74.6 / +28.6
     - +900.9 / +31.3
     - ``u_spine`` scan path
   * - capture SS
     - +65.0 / +20.8
     - +71.7 / +28.6
     - +399.9 / +21.4
     - inside tile 4
   * - func FF
     - +190.6 / +3.2
     - +190.6 / +8.5
     - +245.4 / +4.5
     - inside tile 4
   * - shift FF
     - +497.7 / +6.8
     - +543.2 / +6.8
     - +1,071.3 / +9.4
     - ``u_regs`` read data
   * - capture FF
     - +497.7 / +3.2
     - +543.2 / +6.8
     - +764.8 / +4.5
     - inside tile 4

In capture at FF the worst path from a tile output into the top is now
tile 5's ``drain_data[48]`` into ``u_drain`` at +6.4 ps flat (+14.1 on the
views); release 1.3 read -1.4 ps on ``drain_data[28]``. The worst flat
setup, +8.4 ps at SS from tile 3's ``drain_data[65]`` into ``u_drain``, is
release 1.3's.

Own checks and physical report
------------------------------

Every figure of make physical-report, shift-ir and sign-off's IR and power
is release 1.3's: SLVT 22.31%, ``clk`` insertion 634.0 / 682.9 / 751.0 ps
at SS (skew 117.1 ps) and 400.8 / 429.9 / 468.7 ps at FF (67.9 ps), the
tiles' flops -15.0 to +0.5 ps from the top's ``clk`` mean at SS and -9.1 to
+3.1 ps at FF, port skew 18.1 ps at SS, IR VDD 1.915% and VSS 1.439%,
shift IR 2.202% and 2.123%, 175.4 mW, worst slew 0.314 ns at SS. The two
swapped cells keep their footprint and pins, so the wires, parasitics and
IR are unchanged; the VT mix moved by two cells from LVT to RVT (L 10,490,
R 11,112, SL 6,204).

reset-sim passes on both levels. scan-sim flushes every chain of both
levels. scan-capture-sim: the good sequence has 0 mismatches; the faulty
one fails on tiles 6 and 7 and on 2 of the 71 core flops fed from
``scan_clk3`` flops, as it should.

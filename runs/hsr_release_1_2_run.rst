Release 1.2: the top laid out again
===================================

Release 1.2 is a new layout of the top. Its sources carry release 1.1's
``VISIBLE_COUNT`` (the RTL, model and bench patches of eco/, now applied to
rtl/, model/ and tb/) and four mends: the core half of ``hsr_regs`` no
longer serves a read again while a core reset meets it, the RTL assertions
hold only from a core reset until the next shift, the threshold swap steps
RVT to LVT to SLVT, and the top's IR sources cover the bump row at
y = 562.5 um. The tile is release 1.0's. Top figures rest on the tile's
Liberty views and the typical-only fakeram7_256x34 model, so they are
estimates.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - start and end (UTC)
   * - tile, 1_synth to 10_eco and GDS (``make tile-gds``), build folder empty
     - ``abd5e2b``, whose tile inputs are those of ``402ecb5``
     - 14:58 to 16:04
   * - ``make signoff`` in a clean clone, on that build folder: tile
       ``signoff run --record`` beside the top's views to 11_vt and GDS
     - ``402ecb5``
     - 16:05 to 17:58
   * - the same make: top ``signoff run --record``, reset-sim, scan-sim,
       scan-capture-sim, physical-report, then flat-timing and shift-ir,
       then ir-maps
     - ``402ecb5``
     - 17:58 to 19:09
   * - top ``signoff run --record`` again, after the crossing fix, with its
       own ``--out``
     - ``63965d7``
     - 18:38 to 19:26
   * - top ``signoff run --release``, with its own ``--out``
     - ``63965d7``
     - 18:38, not finished when this record was written
   * - ``make handoff``, after the passing run was copied to
       build/signoff/hsr_top, where the hand-off reads it
     - ``63965d7``
     - 19:29 to 19:40

A first ``make handoff`` at 19:10 stopped on the verdict of the first top
run (``HANDOFF FAIL hsr_top: sign-off verdict FAIL``); the failing run is
kept beside the passing one in the build folder.

Before the make, every input hash of the tile's ten stage stamps was checked
against the clone's files and matched, so no tile stage ran again. The top
was built from an empty folder. ``63965d7`` differs from ``402ecb5`` in the
top's sign-off configuration (the crossing entry below), signoff/pending,
.ci/run and documents, none of them an input of a layout stage.

What the stages did
-------------------

* Synthesis: 20,113 cells (release 1.0: 19,573), 3,817 registers.
* 9_final: the flow's worst setup +8.1 ps (``depth_ready`` into the
  resolver), hold +10.1 ps.
* 10_eco: one hold cell on a setup miss became a buffer
  (``u_resolver/hold12883``: setup 11.7 to 138.2 ps), useful skew moved 31
  flops later (558 port registers, latest arrival 725.1 ps), 75 new or
  resized cells, detailed route to 0 violations.
* 11_vt: worst setup -8.3 ps before the swap. Round 0 swapped 22 cells on
  five paths (21 LVT to SLVT, one RVT to LVT); round 1 found one path still
  short of the 10 ps margin and no cell left to swap. The flow then read
  setup +4.2 ps and hold +2.8 ps, where sign-off reads +4.2 and +2.9 ps.

Verdicts
--------

::

  SIGNOFF PASS hsr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF FAIL hsr_top (not signed off): 27 passed; failed: crossings; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hsr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record   (63965d7)
  (top signoff run --release: not finished when this record was written)
  HANDOFF PASS: hsr_tile, hsr_top   (make handoff, 63965d7)

The first top run failed crossings only::

  fail unlisted/func: 577 crossings with no [[crossing]] entry: u_regs.count_value[9] (reg_clk) to u_visible_count.count[9] (clk).
  fail qualified/u_regs.hold_data: u_regs.hold_data: matches no crossing that an earlier entry has not taken

With the count in the sources, synthesis names ``hsr_regs``' held write
data after the output that also carries it to the counter
(``count_value``), so the entry for ``u_regs.hold_data`` matched nothing.
Commit ``d016698`` names ``u_regs.count_value``; ``signoff run --only
crossings`` on the same netlist then passed, and so did the whole run
again. The lock check has nothing to compare inside a clone; in the
project's own checkout ``signoff run --only lock`` passes.

Slack per mode and corner
-------------------------

Worst setup slack (register and output paths) and hold slack of the top's
sign-off, in ps, against release 1.0. No endpoint misses, so every TNS is 0.
The tile's figures are release 1.0's, unchanged.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF, 1.2
     - setup SS / TT / FF, 1.0
     - hold SS / TT / FF, 1.2
     - hold SS / TT / FF, 1.0
   * - func
     - +4.2 / +158.3 / +207.7
     - +10.7 / +163.2 / +205.0
     - +24.8 / +11.4 / +4.3
     - +24.6 / +11.0 / +3.9
   * - shift
     - +79.2 / +382.4 / +544.9
     - +87.3 / +380.4 / +535.9
     - +24.8 / +11.4 / +2.9
     - +24.6 / +11.0 / +3.9
   * - capture
     - +72.7 / +382.4 / +544.9
     - +13.4 / +342.4 / +528.0
     - +24.8 / +11.4 / +2.9
     - +24.6 / +11.0 / +3.9

The worst func setup path is ``u_spine/tile_rst`` into tile 7 (+4.2 ps at
SS). The worst hold at FF, +2.9 ps, is in shift and capture; func hold at
FF reads +4.3 ps on ``u_drain/drain_word[23]`` to ``drain_word[9]``'s scan
input.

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
     - +1.8 / +21.1
     - +4.2 / +24.8
     - +23.8 / +21.4
     - ``u_spine/tile_rst`` into tile 7's drain ``start``
   * - shift SS
     - +65.4 / +24.8
     - +79.2 / +24.8
     - +900.9 / +31.3
     - tile 7 to ``scan_out[31]``
   * - capture SS
     - +63.4 / +19.9
     - +72.7 / +24.8
     - +399.9 / +21.4
     - ``scan_en`` into tile 3
   * - func FF
     - +207.7 / +3.5
     - +207.7 / +4.3
     - +245.4 / +4.5
     - ``depth_ready`` into the resolver
   * - shift FF
     - +520.3 / +4.3
     - +544.9 / +2.9
     - +1,071.3 / +9.4
     - tile 7 to ``scan_out[31]``
   * - capture FF
     - +520.3 / +3.4
     - +544.9 / +2.9
     - +764.8 / +4.5
     - tile 7 to ``scan_out[31]``

Every flat case passes. The worst flat hold at FF, +3.4 ps, runs from tile
5's drain into ``u_drain`` in capture; in func it is +3.5 ps inside tile 3,
where the tile alone reads +4.5 ps.

Own checks and physical report
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_top`` (estimate), 1.2
     - ``hsr_top``, 1.0
   * - cells after synthesis / placed, cell area
     - 20,113 / 27,782, 4,366.5 um2
     - 19,573 / 27,196, 4,288.1 um2
   * - SLVT share (at most 25%)
     - 22.19%
     - 20.06%
   * - ``clk`` insertion min / mean / max, skew, SS
     - 634.7 / 674.9 / 743.2 ps, 108.4 ps
     - 627.2 / 675.9 / 736.9 ps, 109.6 ps
   * - ``clk`` insertion min / mean / max, skew, FF
     - 383.1 / 404.2 / 446.9 ps, 63.8 ps
     - 377.1 / 405.6 / 441.5 ps, 64.4 ps
   * - tiles' flops from the top's ``clk`` mean (25 ps window)
     - -8.8 to -1.1 ps at SS; +4.4 to +29.3 ps at FF, **tiles 2 and 3 over
       (+28.8, +29.3)**
     - -3.5 to -10.5 ps at SS, +3.1 to +21.8 ps at FF
   * - port skew, func SS (sign-off, at most 44.4 ps)
     - 22.2 ps, 0 of 481 port registers over
     - 18.7 ps, 0 of 449
   * - top scan chains (tile chains 1,682 each)
     - 79, 1,246, 1,246, 1,246
     - 63, 1,233, 1,233, 1,232
   * - IR functional, VDD / VSS (limit 2.1%)
     - 1.914% / 1.439%
     - 1.922% / 1.439%
   * - IR shift at 1.25 x, VDD / VSS (limit 2.625%)
     - 2.201% / 2.123%
     - 2.220% / 2.122%
   * - power, workload at TT
     - 175.3 mW
     - 175.3 mW
   * - worst slew at SS (at most 0.32 ns)
     - 0.308 ns
     - 0.298 ns

The functional IR reads 136 VDD points, where release 1.0's configuration
had 128 without the top bump row; shift IR reads 48 VDD and 44 VSS bumps.
reset-sim passes on both levels. scan-sim flushes every chain of both levels
(top 714 s). scan-capture-sim: the good sequence has 0 mismatches; the
faulty one fails on tiles 6 and 7 and on 2 of the 71 core flops fed from
``scan_clk3`` flops, as it should.

The tile clock window
---------------------

make physical-report fails in func at FF (shift and capture only report the
tiles' place against ``scan_clk0``)::

  PHYSICAL tile g_tile[2].u_tile/clk  264.9 ps on clk, flops 28.8 ps from the clk mean   +-25.0 ps   FAIL
  PHYSICAL tile g_tile[3].u_tile/clk  265.4 ps on clk, flops 29.3 ps from the clk mean   +-25.0 ps   FAIL

At SS the same tiles lie 2.4 and 2.0 ps before the mean. Copies 1 and 3
(tiles 2, 3, 6 and 7) reach their tiles through four long-wire buffers;
copies 0 and 2 (tiles 0, 1, 4 and 5) through five delay buffers that
balance them at SS. At FF the upper tiles come 14 to 25 ps after the lower
ones, so the balance made at SS does not hold there. Release 1.0's layout
had the same spread at FF (+3.1 to +21.8 ps) but inside the window.

A trial on a copy of 11_vt.odb swapped the three LVT clock buffers of copy
1's branch (``clkbuf_0_tile_clk[1]`` and its two leaf buffers) to SLVT and
ran the report again: tiles 2 and 3 came to +24.0 and +24.6 ps at FF, but
13.5 ps earlier at SS (-15.9 and -15.5 ps), which takes about 13.5 ps of
setup from every path into them. The worst flat setup into a tile at SS is
+1.8 ps (into tile 7), and the paths into tiles 2 and 3 were not timed on
the trial copy, so it was not applied. The miss stands in signoff/pending. A fix belongs in the clock
stage, balancing the tile branches at SS and FF together.

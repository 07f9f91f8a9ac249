# Sculpin-HSR

Sculpin-HSR is the stereo hidden-surface removal unit of a headset GPU. It
takes primitives for one 16 x 16 screen tile at a time, tests three edges and
interpolates 24-bit depth for both eye views, keeps the nearest primitive of
every pixel-view, and sends the shader array one dispatch entry per tag and
quad and the resolved depth of every pixel. Eight identical hardened tiles
(`hsr_tile`, 16 evaluators each) do the raster work; the top (`hsr_top`)
holds the primitive input, view-1 setup, the spine, control, registers, four
256 x 34 SRAM planes (fakeram7_256x34) and the resolver. The target is ASAP7
at 1.125 GHz.

![Routed top](runs/hsr_top_route.png)

Release 1.4 is the current design: release 1.3's routed top, whose
threshold swap stage now also keeps a hold margin at the tiles' outputs,
on release 1.2's sources and release 1.0's tile. `make top-gds` at commit
`5db639f` ran the swap stage and GDS again, and `make own-checks` at
`10c2959` gave SIGNOFF PASS on the top (29 checks) with every own check
passing, flat timing included. The top's `signoff run --release`, in a
clean clone at `10c2959` with its own `--out`, gave SIGNOFF PASS with 30
checks, its planted flat-timing fault caught, so **the top is signed off**
at release 1.4. A correction of a comment (`87453d6`) rebuilt the same
layout, and the top's sign-off passed again on it. The tile's sign-off is release 1.2's, SIGNOFF PASS with 27
checks in `make signoff` of `402ecb5`, and its `--release` run passed in
release 1.0; no tile input has changed since. Top figures rest on Liberty
views of the tile and on the typical-only fakeram7_256x34 model, so they
are estimates. The run is recorded in runs/hsr_release_1_4_run.rst.

## Targets and results

Every figure below is release 1.4's, from its run
(runs/hsr_release_1_4_run.rst): the top's sign-off and the own checks in
`make own-checks` at commit `10c2959`. The tile's figures are release 1.0's
tile, signed off in release 1.2's `make signoff` of `402ecb5`.
runs/signoff.csv holds the figures that `signoff run --record` wrote. The
IR maps in runs/ are of the same run; the pictures of the routed top and
its clock tree are of release 1.3's layout, which differs from release
1.4's only in the threshold of two cells of the same footprint, and the
tile's are of release 1.0's tile.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 | top sign-off, bench |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup | no violation, 27 ps uncertainty | +23.8 ps func SS; TT +210.7 (output paths; register paths +245.1), FF +245.4 (register +356.4); capture SS +399.9, shift SS +911.6 | tile sign-off |
| tile hold | 8 ps uncertainty | +4.5 ps at FF, +21.4 SS, +12.7 TT, every mode | tile sign-off |
| top setup (estimate) | as the tile | +10.9 ps func SS, +149.2 TT, +190.6 FF; capture SS +71.7, shift SS +74.6 | top sign-off |
| top hold (estimate) | as the tile | +8.5 ps func FF, +6.8 capture FF, +6.8 shift FF; +28.6 SS, +15.9 TT | top sign-off |
| TNS | 0 | 0 in every mode and corner at both levels | sign-off slack |
| slew | 0.32 ns | tile 0.243 ns, top 0.314 ns at SS | sign-off electrical |
| flat timing | | passes in every mode and corner: setup at SS +8.4 ps func (the top on the tile's views +10.9), +65.0 capture (view +71.7), +67.2 shift (view +74.6); hold at FF +3.2 ps func and capture (inside tile 4), +6.8 shift; from tile outputs into the top at FF +6.4 ps in capture (view +14.1) | make flat-timing |
| static IR, functional | top 2.1%, tile 0.3% at 1 x | tile VDD 0.136%, VSS 0.134%; top VDD 1.915%, VSS 1.439% (estimate) | sign-off ir |
| static IR, shift | top 2.625%, tile 0.375% at 1.25 x shift | tile VDD 0.173%, VSS 0.207%; top VDD 2.202%, VSS 2.123% (estimate) | make shift-ir |
| power (TT, workload) | | tile 16.64 mW, top 175.4 mW (estimate) | sign-off power |
| tile outline | aspect 1.4 at 60%, at most 12,400 um2 | 89.964 x 126.090 um (11,344 um2), aspect 1.402; 60.6% cells, 61.0% with taps | make physical-report |
| die | at most 131,000 um2 | 208.170 x 578.880 um (120,505 um2) | top sign-off |
| SLVT share | at most 25% | tile 21.65%, top 22.31% | make physical-report |
| tile clock window | tiles' flops within 25 ps of the top's (func) | -15.0 to +0.5 ps at SS, -9.1 to +3.1 ps at FF | make physical-report |
| top insertion and skew, clk | | 634.0 / 682.9 / 751.0 ps, skew 117.1 ps at SS; 400.8 / 429.9 / 468.7 ps, 67.9 ps at FF; port skew 18.1 ps at SS against 44.4 | make physical-report, top sign-off |
| tile insertion and skew, clk | | 263.6 / 289.8 / 328.3 ps, skew 64.7 ps at SS; 153.1 / 169.5 / 203.1 ps, 50.0 ps at FF | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain; top chains 79, 1,246, 1,246, 1,246 | make physical-report |
| scan shift and S4 | | every chain of both levels flushes; the good shift-to-capture sequence has 0 mismatches, the faulty one fails on tiles 6 and 7 | make scan-sim, scan-capture-sim |
| coverage | 90% of lines and branches | 100% at both levels | sign-off coverage |
| mutants | | tile 29 of 30 caught (see "Closed and open"), top 30 of 30 (one set aside by the command) | sign-off mutants |

## Closed and open

Closed in release 1.4 (runs/hsr_release_1_4_run.rst):
- Flat timing passes in every mode and corner. In release 1.3 it read -1.4
  ps of hold in capture at FF on tile 5's `drain_data[28]` into
  `u_drain/drain_word[28]`, where the top on the tile's views read +6.4
  ps. The cause is in the views: each tile output has one clock-to-output
  arc, the tile's latest path plus what a 45 ps `clk` slew adds, which the
  top derates early to 199.9 ps on that output, where the tile reaches it
  at 189.0 ps at the earliest at FF. The top's threshold swap
  (flow/hsr_top/vt_swap.tcl) now holds paths launched at a tile output to
  12 ps at FF by slower thresholds on their top cells; it took two buffers
  of that path from LVT to RVT, with over 120 ps of setup left through
  them. The row left signoff/pending.

Closed in release 1.3 (runs/hsr_release_1_3_run.rst):
- The tile clock window (L3, R11) holds at both corners. The branches to
  the upper tile pairs carry wire delay, which does not scale between
  corners, so LVT delay lines balanced at SS left tiles 2 and 3 +28.8 and
  +29.3 ps after the top's flops at FF in release 1.2. The balance
  (flow/hsr_top/balance_clocks.tcl) now builds its delay lines in SLVT,
  which scales less: -9.1 to +3.1 ps at FF, -15.0 to +0.5 ps at SS. Its
  row in signoff/pending is gone.

Closed in release 1.2 (runs/hsr_release_1_2_run.rst):
- A register read met by a core reset returns the value that the core took,
  or the reset values where the core takes it as it leaves reset, never a
  mix. The core half of `hsr_regs` serves no request in reset and the reset
  keeps an acknowledge already given until the request falls. The top bench
  sweeps a 16-cycle core reset across a read in 0.1 ns steps (`read_sweep`,
  401 reads), and `hsr_regs` asserts that `core_read_data` holds from the
  take until the request falls; before the mend 264 of the 401 reads came
  out wrong and the assertion fired.
- The RTL assertions (tile tokens in `hsr_ctrl`, the head in `hsr_prim_in`,
  read data in `hsr_regs`) hold only while `scan_en` is low, from a core
  reset until the next shift. The bench returns to shift while the unit
  holds a screen tile of work (`shift_resume`, eight starts), where the token
  assertion had stopped the simulation on about half of the starts.
- The top's threshold swap takes each cell on a short path one step faster,
  RVT to LVT to SLVT; it had sent LVT cells to the slower RVT.
- The top's IR sources cover every bump row of the die, the one at
  y = 562.5 um included (written by scripts/bump_sources.py).
- "Sculpin-HSR interfaces" states the coupling of the two output streams in
  numbers, the reset window by the edges at which the flops take the reset,
  the outcome of a read and the handshake at a core reset, and the other
  rules that a reader of the ports had to guess at.

Closed earlier and still true of the tile (runs/hsr_closure.rst,
runs/hsr_top_window.rst, runs/hsr_release_run.rst):
- Tile utilization at 60% (R13): 60.6% cells, 61.0% with taps, 89.964 x
  126.090 um.
- The grid, long-wire buffers and useful skew are built in their stages;
  the ECO stages on the routed databases are scripted and record what they
  change. The top's ECO route keeps M2 off a 32 nm band along each block's
  edge, and ends with 0 violations (L15).
- The surviving tile mutant (evaluator 9, pass 3 gate clock inverted) is
  equivalent at the tile's ports under every stimulus the interface allows:
  a pass-3 write would meet the drain snapshot only with a beat 0 one cycle
  after the previous one. The tile bench checks that its workload starts
  every screen tile at the tightest spacing, where a pass-0 gate with an
  inverted clock fails every run. This rests on that argument and on
  simulation, not on a proof.
- Each own check (reset-sim, the floorplan rules, scan-sim, physical-report,
  shift-ir, flat-timing) is seen to fail on a bad input: a `[[fault]]` in its
  level's configuration plants a patch or a damaged built file, and the
  command counts it caught (runs/hsr_own_check_faults.rst). The five tile faults were caught in a whole `signoff run --release` of the tile in release 1.0 (SIGNOFF PASS, 29 checks), and the top's flat-timing fault in a whole `signoff run --release` of the top in release 1.0's layout (SIGNOFF PASS, 31 checks, at `d1f25cb`). On release 1.2's layout the top's `--release` run did not finish before that session ended; on release 1.3's it failed on faults alone, since flat timing failed on the clean copy; on release 1.4's it passed (SIGNOFF PASS, 30 checks, at `10c2959`).

Open:
- The tile's views read hold from a tile output about 10 ps more than the
  tile gives at FF (see "Closed in release 1.4"). The views were not
  changed; the swap stage's 12 ps margin at the tile outputs and make
  flat-timing stand in for them. The hand-off's tile views also have one
  clock-to-output arc an output (doc/integration.rst, Known limits).
- Setup margins are still small: +10.9 ps at SS in sign-off (tile 3's
  drain into the top), +8.4 ps on the same path in flat timing.
- With Verilator's random reset, the flags that gate the RTL assertions
  (`hsr_ctrl`, `hsr_prim_in`, `hsr_regs`) can start armed before the first
  core reset; the project's simulations start at zero (Verilator) or X
  (Icarus), where they do not. Not mended.
- Gate-level simulation of the bench's `shift_resume` test was not run; in
  RTL the chains do not exist, so the test shows the assertions' gating,
  not recovery from a loaded chain state.
- Release 1.1's ECO (see its section) is not signed off: its goal on nets
  rerouted read 1,196 against at most 1,144. Releases 1.2 and 1.3 carry the
  same count in a new layout instead.
- The top's trunk was not shortened (L3): the top's flops sit about 683 ps
  down the tree at SS, and each port path carries 5% OCV on that latency.
- A make signoff from an empty folder wrote the tile views twice, with the
  same content, in release 1.0's run; release 1.3's run started with the
  tile built and wrote them once; the abstract and the SS view came out
  the same, so the top's synthesis to placement did not run again.
- The top's figures rest on the typical-only fakeram7_256x34 model, and the
  top's GDS holds the planes as empty cells.

## Release 1.0

Release 1.0 is commit `4665211`; its sources build it from that commit
(the tag `v1.0` made then is not in this repository). `make signoff` ran from a clean checkout of commit `97996ad` with
build/ empty and built both levels to GDS; the own checks ran from
`4665211` on that build folder. Results: SIGNOFF PASS at both levels, every
own check passing, nothing pending; `signoff run --release` SIGNOFF PASS on
both levels; `make handoff` wrote and read back the views of both levels
(HANDOFF PASS). Its figures are in runs/hsr_release_run.rst: top setup +10.7
ps func SS, hold +3.9 ps at FF, IR VDD 1.922% and 2.220% in shift, SLVT
20.06%, tiles' flops -10.5 to -3.5 ps at SS and +3.1 to +21.8 ps at FF from
the top's mean.

## Release 1.1

Release 1.1 specified register 0x04 `VISIBLE_COUNT` ("Sculpin-HSR
interfaces", Registers and Visible pixel-view count) and made it as a
functional ECO on release 1.0's routed top, with release 1.0's sources left
as they were: the RTL, model and bench patches in eco/, the ECO stages
(eco/visible_count.tcl, eco/visible_count_repair.tcl) and the sign-off
configuration signoff/hsr_top_visible_count.toml with a [frozen] table and
goals. Its layout passed every sign-off check but its own goal on nets
rerouted (1,196 against at most 1,144), so it was never signed off
(runs/hsr_top_visible_count_eco.rst). These files stay in the tree outside
the build and CI; they run at commit `abd5e2b`, where `make eco-top` and
`make eco-release` build and sign off the ECO on release 1.0's build folder.

## Release 1.2

Release 1.2 lays the top out again from sources that carry release 1.1's
patches (rtl/hsr_visible_count.sv, the 32-bit register port, the model and
the count test) and the mends listed under "Closed and open". The tile is
release 1.0's. `make signoff` of `402ecb5` and the top's sign-off at `63965d7` are described in runs/hsr_release_1_2_run.rst; `make handoff` at `63965d7` on the same build folder wrote and read back the views of both levels (HANDOFF PASS), after the top's passing sign-off run had been copied from its own `--out` to build/signoff/hsr_top, where the hand-off reads it. It was not tagged, since the top was not signed off: make physical-report
missed the tile clock window at FF.

## Release 1.3

Release 1.3 is release 1.2 with the top laid out again from its clock tree
stage (6_cts to 11_vt); the only changed input is
flow/hsr_top/balance_clocks.tcl (commit `04ee0a6`), whose delay lines are
now SLVT. `make top-gds` and `make own-checks` at `04ee0a6` are described
in runs/hsr_release_1_3_run.rst; flat timing failed on one capture hold
path at FF, closed in release 1.4. `make handoff` on the same build folder wrote and read back
the views of both levels (HANDOFF PASS). The top's `signoff run --release`
(a clean clone at `d385586`, its own `--out`) gave SIGNOFF FAIL on faults
alone: the planted flat-timing fault needs flat timing to pass on the clean
copy first, and it fails there on the capture hold at FF.
It is not tagged, since the top is not signed off.

## Release 1.4

Release 1.4 is release 1.3 with the top's threshold swap stage (11_vt) run
again on the same routed 10_eco; the only changed input is
flow/hsr_top/vt_swap.tcl (commit `5db639f`), whose new hold pass took two
buffers on tile 5's drain into `u_drain` from LVT to RVT. `make top-gds`
at `5db639f` and `make own-checks` at `10c2959` are described at the head
of this file and in runs/hsr_release_1_4_run.rst. `make handoff` at
`10c2959` wrote and read back the views of both levels (HANDOFF PASS). The
top's `signoff run --release` (a clean clone at `10c2959`, its own
`--out`) gave SIGNOFF PASS with 30 checks: the planted flat-timing fault
was caught (`FLAT FAIL setup_wns`), and lock is not applicable in a
clone. Commit `87453d6` corrects only a comment of the swap stage; `make
top-gds` at `87453d6` wrote the same netlist, DEF, database and SPEF byte
for byte, and a GDS whose records equal the signed-off one's apart from
its write times. Since the hand-off takes only a GDS that sign-off read,
`make signoff-top` ran again at `87453d6` on that GDS (SIGNOFF PASS, 29
checks, every figure as before) and `make handoff` after it
(HANDOFF PASS). Release 1.4's sources are those of `87453d6`; later commits
change only documents and records. No tag was made.

## Tools and test

The project needs the installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in /opt/orfs/flow
with its ASAP7 platform and fakeram7_256x34, GNU make and Python 3.

The test command is `make ci`. It runs the four-state reset simulation and,
for both levels, `signoff run --only lock,design,bench,mutants,coverage`;
the tile's flow through placement with its checks for unconstrained
endpoints, unmatched constraints, illegal placement and unconnected
supplies, and scripts/check_floorplan.tcl; then `signoff run --early` on
the placed tile and on the top's synthesized netlist. `.ci/run` calls it.

`make signoff` builds both levels to GDS, runs `signoff run --record` on
each (the tile's beside the top's layout, the top's beside the checks that
read only the layouts) and then the project's own checks: reset-sim,
scan-sim (scan chain description and shift simulation), scan-capture-sim
(shift to capture, good and faulty sequence), physical-report, shift-ir,
flat-timing and ir-maps. A failing check does not stop the others, and
make's status reports it. In release 1.2's run the top took about two hours
from its views to GDS on 15 cores, beside the tile's sign-off, and the
checks about fifty minutes; in release 1.3's, 2 h 20 min from the tile views
to GDS and 1 h 20 min for the checks; in release 1.4's, 1 h 32 min for the
checks; the tile takes about an hour to GDS. `make
handoff` then writes the views of both levels into build/handoff/ with a
manifest and reads each back. Stages can be run alone, from `make
tile-synth` to `make tile-gds` (and `make tile-eco`) and `make top-views` to
`make top-gds` (through `make top-eco`, the ECO stages 10_eco and 11_vt);
each reruns when the content of its inputs changes.

Make `build/` a link to a scratch folder before building, for example
`ln -s /var/cache/hsr-build build`; it is not committed.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top and tile testbenches |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and the project's Tcl stages |
| eco/ | release 1.1's ECO patches and stages, not built (they run at `abd5e2b`) |
| scripts/ | floorplan, scan, reset, timing, IR and physical checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | plan, interfaces, review, integration |
| runs/ | run table, records, pictures and report excerpts |

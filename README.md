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

Both levels are signed off. From a clean checkout of commit `97996ad` with
an empty build folder, `make signoff` rebuilt both levels to GDS, and
`signoff run` gave **SIGNOFF PASS** on each: the tile with 26 checks, the
top with 28. Every one of the project's own checks passed (they ran from
commit `4665211`, which changes only how make runs them; see the record).
`signoff run --release` then gave SIGNOFF PASS on both (tile 27 checks, top
29), and signoff/pending is empty. Top figures rest on
Liberty views of the tile and on the typical-only fakeram7_256x34 model, so
they are estimates. The run is recorded in runs/hsr_release_run.rst.

Release 1.1 adds a visible pixel-view count (register 0x04,
`VISIBLE_COUNT`) as a functional ECO on release 1.0's routed top, with the
tile unchanged. Its specification, RTL, model and bench patches, ECO stages
and sign-off configuration are here, and its bench, mutants and coverage
pass. Its layout is routed and passes every sign-off check but one, its
own goal on nets rerouted (1,196 against at most 1,144), so it is not
signed off (see "Release 1.1").

## Targets and results

The figures are release 1.0's; release 1.1's, which are not signed off, are in its section. Every
figure below comes from that run (`make signoff` of commit `97996ad`
from an empty build folder, own checks at `4665211`,
runs/hsr_release_run.rst); runs/signoff.csv holds the figures that
`signoff run --record` wrote there. The pictures in runs/ (routed top and
tile, the top's clock tree, the four IR maps) are of the same run.

| target | specification | measured | source |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 | top sign-off, bench |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup | no violation, 27 ps uncertainty | +23.8 ps func SS, +245.1 TT, +356.4 FF; capture SS +399.9, shift SS +911.6 | tile sign-off |
| tile hold | 8 ps uncertainty | +4.5 ps at FF, +21.4 SS, +12.7 TT, every mode | tile sign-off |
| top setup (estimate) | as the tile | +10.7 ps func SS, +163.2 TT, +205.0 FF; capture SS +13.4, shift SS +87.3 (output paths; register paths +820.5) | top sign-off |
| top hold (estimate) | as the tile | +3.9 ps at FF, +24.6 SS, +11.0 TT, every mode | top sign-off |
| TNS | 0 | 0 in every mode and corner at both levels | sign-off slack |
| slew | 0.32 ns | tile 0.243 ns, top 0.298 ns at SS | sign-off electrical |
| flat timing | | every mode at SS and FF passes: func SS setup +9.9 ps (the top on the view +10.7), capture SS +9.1 (view +13.4), shift SS +68.3; worst hold +3.5 ps at FF | make flat-timing |
| static IR, functional | top 2.1%, tile 0.3% at 1 x | tile VDD 0.136%, VSS 0.134%; top VDD 1.922%, VSS 1.439% (estimate) | sign-off ir |
| static IR, shift | top 2.625%, tile 0.375% at 1.25 x shift | tile VDD 0.173%, VSS 0.207%; top VDD 2.220%, VSS 2.122% (estimate) | make shift-ir |
| power (TT, workload) | | tile 16.64 mW, top 175.3 mW (estimate) | sign-off power |
| tile outline | aspect 1.4 at 60%, at most 12,400 um2 | 89.964 x 126.090 um (11,344 um2), aspect 1.402; 60.6% cells, 61.0% with taps | make physical-report |
| die | at most 131,000 um2 | 208.170 x 578.880 um (120,505 um2) | top sign-off |
| SLVT share | at most 25% | tile 21.65%, top 20.06% | make physical-report |
| tile clock window | tiles' flops within 25 ps of the top's (func) | -3.5 to -10.5 ps at SS, +3.1 to +21.8 ps at FF | make physical-report |
| top insertion and skew, clk | | 627.2 / 675.9 / 736.9 ps, skew 109.6 ps at SS; 377.1 / 405.6 / 441.5 ps, 64.4 ps at FF; port skew 18.7 ps at SS against 44.4 | make physical-report, top sign-off |
| tile insertion and skew, clk | | 263.6 / 289.8 / 328.3 ps, skew 64.7 ps at SS; 153.1 / 169.5 / 203.1 ps, 50.0 ps at FF | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain | make physical-report |
| scan shift and S4 | | every chain of both levels flushes; the good shift-to-capture sequence has 0 mismatches, the faulty one fails on tiles 6 and 7 | make scan-sim, scan-capture-sim |
| coverage | 90% of lines and branches | 100% at both levels | sign-off coverage |
| mutants | | tile 29 of 30 caught (see "Closed and open"), top 30 of 30 (one set aside by the command) | sign-off mutants |

## Closed and open

Closed in the closure pass and this release (runs/hsr_closure.rst,
runs/hsr_top_window.rst, runs/hsr_release_run.rst):
- Tile utilization at 60% (R13): 60.6% cells, 61.0% with taps, 89.964 x
  126.090 um, where the routed tile had been 65.6% full.
- Flat timing (R11) passes in every mode at SS and FF: func SS setup
  +9.9 ps, where it missed by 0.7 ps on `tile_rst` into tile 3 before the
  RTL change of commit `96baca2` (the drain select no longer reads `rst`;
  the flat timing report was its reason); worst flat hold +3.5 ps at FF,
  where it read -0.2 ps.
- Top clock (R11, L3): tiles 0 and 1 are no longer clocked 110 ps ahead;
  every tile's flops lie within 25 ps of the top's mean at SS and FF, and
  the top's skew at SS is 109.6 ps where it was 136.3 ps.
- The flow's port reference is sign-off's: the threshold swap's session
  read the top's worst setup at +10.7 ps where sign-off reads +10.7 ps, and
  the swap margin is 10 ps.
- The grid, long-wire buffers and useful skew are built in their stages;
  the ECO stages on the routed databases are scripted and record what they
  change (runs/hsr_release_run.rst).
- Routing: the ECO's detailed route keeps M2 off a 32 nm band along each
  block's edge, and ends with 0 violations (L15).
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
  command counts it caught (runs/hsr_own_check_faults.rst). The five tile
  faults were caught in a whole `signoff run --release` of the tile (SIGNOFF
  PASS, 29 checks), and the top's flat-timing fault in a whole `signoff run
  --release` of the top (SIGNOFF PASS, 31 checks, at `d1f25cb` on release
  1.0's build folder).

Open:
- Release 1.1 (see its section): sign-off fails on its goal on nets
  rerouted (1,196, at most 1,144); no clean `make signoff` with the ECO has
  run, and `v1.1` is not tagged.
- The top's trunk was not shortened (L3): the top's flops sit about 676 ps
  down the tree at SS, and each port path carries 5% OCV on that latency.
  Sign-off passes with it.
- Flat capture setup at SS reads +9.1 ps on `scan_en` into tile 3, where
  the top on the tile's view reads +13.4 ps; the view's check assumes a
  30 ps transition at the pin.
- A make signoff from an empty folder writes the tile views twice, with the
  same content (runs/hsr_release_run.rst).
- The top's figures rest on the typical-only fakeram7_256x34 model, and the
  top's GDS holds the planes as empty cells.

## Release 1.0

Release 1.0 is commit `4665211`, tagged `v1.0`. `make signoff` ran from a
clean checkout of commit `97996ad` with build/ empty and built both levels
to GDS; `4665211` differs from it only in the Makefile's own-checks rule
(one make at a time, after two makes at once had raced on the stage stamps)
and in documents. The own checks ran from `4665211` on that build folder,
where every input hash of the 22 stage stamps matched its files. Results:
SIGNOFF PASS at both levels, every own check passing, nothing pending;
`signoff run --release` SIGNOFF PASS on both levels; `make handoff` wrote
and read back the views of both levels (HANDOFF PASS). The commits after
`4665211` change only documents, run records and pictures: this README, the
records in runs/ and the notes in doc/ that give the run's figures.

## Release 1.1

Release 1.1 adds register 0x04 `VISIBLE_COUNT` (doc/interface.rst,
Registers and Visible pixel-view count): the count of covered pixel-views
sent on the dispatch stream, loaded by a write, cleared by the core reset,
read in full on all 32 bits of the register port. It is made the way a
change after tape-out is made, and release 1.0 still builds exactly as it
did, with the same stage stamps:

- rtl/, tb/, model/, tests/, constraints/ and flow/ are release 1.0's. The
  RTL, model and bench changes are patches in eco/, which `make eco-source`
  applies to a copy in build/eco/source, where the patched model writes the
  test cases again.
- `make eco-count-synth` synthesizes the new counter alone with the top's
  settings; `make eco-synth` synthesizes the whole patched top, which
  equivalence compares with the ECO's netlist.
- `make eco-top` runs the ECO on release 1.0's routed top
  (build/hsr_top/11_vt.odb): 12_count (eco/visible_count.tcl) adds the
  counter and the register port's new bits and keeps every released cell,
  repairs hold on the new paths and routes the nets whose pins changed;
  13_repair (eco/visible_count_repair.tcl) repairs the extracted ECO.
- signoff/hsr_top_visible_count.toml signs off the result with the same
  locked limits, release 1.0's tile views and GDS, a [frozen] table on
  release 1.0's top, and goals on cells added (1,144), cells moved (0) and
  nets rerouted (1,144), set from the patched top's synthesis (572 cells
  more than release 1.0's) before the ECO ran. `make eco-own-checks` runs
  the project's own checks on the ECO top with release 1.0's tile, and
  `make eco-handoff` writes release 1.1's views.
- `make signoff` runs the ECO and its sign-off beside release 1.0's own
  checks, then the ECO's own checks.

State (runs/hsr_top_visible_count_eco.rst): release 1.1's layout was built
from release 1.0's build folder (the release run of `97996ad`) with the ECO
stages of commit `9b14d72` (run 24's 12_count, then 13_repair and the GDS by
`make eco-top`); no clean `make signoff` with the ECO has run.

- 12_count routes to 0 violations (970 nets routed again). The router moved
  437 kept wires beside them; each takes its released wire back unless the
  router's own check (`check_drc`, in a session of its own) then finds a
  new marker on it, and 168 did. 13_repair (67 threshold swaps, a buffer on
  the 0x04 read select, 2 nets routed, 173 of 356 moved wires given back)
  leaves the flow's worst setup at +6.3 ps and hold at +3.9 ps.
- `signoff run --record` on signoff/hsr_top_visible_count.toml: **SIGNOFF
  FAIL** on one check. The goal on `nets_rerouted` reads 1,196 against at
  most 1,144 (the first layout, run 19 at `b63ecaf`: 1,365). The other 29
  checks pass: frozen (720 cells added, the tie cell removed as its listed
  exception, 0 moved), equiv, rtl, crossings, slack, electrical, clocks,
  drc, lvs, power, ir, bench, coverage and mutants among them.
- Release 1.1's figures, against release 1.0's: setup +6.2 ps func SS
  (+10.7), +10.5 capture SS (+13.4), +85.5 shift SS (+87.3); hold +3.9 ps
  at FF (+3.9); TNS 0; power 175.42 mW at TT (175.27, estimate); IR
  functional VDD 1.929%, VSS 1.439% (1.922%, 1.439%), shift VDD 2.243%,
  VSS 2.122% (2.220%, 2.122%), estimates; cell area 4,374 um2 (4,288); SLVT share 20.49% (20.06%).
  `disp_ready` into the count flops: +13.8 ps setup at SS and +37.8 ps hold
  at FF in the flow's timing.
- Own checks on the ECO top with release 1.0's tile (`make
  eco-own-checks`, its steps run by hand): reset-sim, scan-sim,
  scan-capture-sim, physical-report, flat-timing (func SS +5.4 ps flat),
  shift-ir and ir-maps pass.
- Open: the goal on nets rerouted, so release 1.1 is not signed off; a
  clean `make signoff` with the ECO, `signoff run --release` on its
  configuration, `make eco-handoff` on the ECO top and the tag `v1.1`.

## Tools and test

The project needs the installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in /opt/orfs/flow
with its ASAP7 platform and fakeram7_256x34, GNU make and Python 3.

The test command is `make ci`. It runs the four-state reset simulation and,
for both levels and for release 1.1's configuration on its patched copy,
`signoff run --only lock,design,bench,mutants,coverage`; the
tile's flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal placement and unconnected supplies, and
scripts/check_floorplan.tcl; then `signoff run --early` on the placed tile
and on the top's synthesized netlist. `.ci/run` calls it.

`make signoff` builds both levels to GDS, runs `signoff run --record` on
each (the tile's beside the top's layout, the top's beside the checks that
read only the layouts) and then the project's own checks: reset-sim,
scan-sim (scan chain description and shift simulation), scan-capture-sim
(shift to capture, good and faulty sequence), physical-report, shift-ir,
flat-timing and ir-maps. A failing check does not stop the others, and
make's status reports it. In the release run the layouts took about two and a half hours
on 15 cores and the checks about fifty minutes.
With release 1.1, `make signoff` also runs the ECO stages and
`signoff run --record` on signoff/hsr_top_visible_count.toml beside release
1.0's own checks, and then `make eco-own-checks`; that has not yet run end
to end from a clean build folder. `make handoff` then writes the views of both levels into
build/handoff/ with a manifest and reads each back. Stages can be run alone, from
`make tile-synth` to `make tile-gds` (and `make tile-eco`) and `make
top-views` to `make top-gds` (through `make top-eco`, the ECO stages 10_eco
and 11_vt); each reruns when the content of its inputs changes.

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
| scripts/ | floorplan, scan, reset, timing, IR and physical checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | plan, interfaces, review, integration |
| runs/ | run table, records, pictures and report excerpts |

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

The tile is signed off: `signoff run signoff/hsr_tile.toml` gives **SIGNOFF
PASS** (26 checks) on the clean rebuild. The top of the same rebuild gives
**SIGNOFF PASS** (28 checks). The design is not signed off as a whole,
because two of the project's own checks still miss, each in signoff/pending
with its figure: flat setup (-16.4 ps at SS on the spine's `tile_rst` into
tile 7) and the tile clock window (the eight tiles' flops 30 to 42 ps ahead
of the top's at SS, against 25 ps). Several own checks of the rebuild had not
finished when this commit was made (see "Closed and open").

## Targets and results

All figures come from the clean rebuild recorded in runs/hsr_closure.rst:
an empty build folder and make from a fresh clone, with the stages' inputs as
of the commits listed there (the last build input changed in commit
`4c9dd2f`). Tile figures
come from `signoff run signoff/hsr_tile.toml --record` (runs/signoff.csv),
top figures from `signoff run signoff/hsr_top.toml --record`, and the rest
from make physical-report, flat-timing, shift-ir, scan-sim and
scan-capture-sim on the same databases. Top figures rest on Liberty views of
the tile and on the typical-only fakeram7_256x34 model, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 | top sign-off, bench |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup | no violation, 27 ps uncertainty | +23.8 ps func SS, +210.7 TT, +245.4 FF; capture SS +399.9, shift SS +911.6 | tile sign-off |
| tile hold | 8 ps uncertainty | +4.5 ps at FF, +21.4 SS, +12.7 TT, every mode | tile sign-off |
| top setup (estimate) | as the tile | +9.3 ps func SS, +136.4 TT, +177.5 FF; capture and shift SS +69.7 | top sign-off |
| top hold (estimate) | as the tile | +6.1 ps at FF, +28.3 SS, +15.0 TT | top sign-off |
| slew | 0.32 ns | tile 0.243 ns, top 0.319 ns at SS | sign-off electrical |
| flat timing | | func SS setup -16.4 ps (`tile_rst` into tile 7), hold +21.1 ps; func FF, capture and shift at SS and FF pass (worst hold +3.5 ps at FF inside tile 3, the tile alone +4.5) | make flat-timing |
| static IR, functional | top 2.1%, tile 0.3% at 1 x | tile VDD 0.136%, VSS 0.134%; top VDD 1.921%, VSS 1.439% (estimate) | sign-off ir |
| power (TT, workload) | | tile 16.64 mW, top 175.1 mW (estimate) | sign-off power |
| tile outline | aspect 1.4 at 60%, at most 12,400 um2 | 89.964 x 126.090 um (11,344 um2); 60.6% cells, 61.0% with taps | make physical-report |
| die | at most 131,000 um2 | 208.170 x 578.880 um (120,505 um2) | top sign-off |
| SLVT share | at most 25% | tile 21.65%, top 19.3% | make physical-report |
| tile clock window | tiles' flops within 25 ps of the top's (func) | -30.9 to -41.7 ps at SS, -8.3 to +9.6 ps at FF; pins within 11.9 ps | make physical-report |
| top insertion and skew, clk | | 638.1 / 680.1 / 719.9 ps, skew 81.8 ps at SS (was 136.3) | make physical-report |
| tile insertion and skew, clk | | 263.6 / 289.8 / 328.3 ps, skew 64.7 ps at SS | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain | make physical-report |
| coverage | 90% of lines and branches | 100% at both levels | sign-off coverage |

## Closed and open

Closed:
- Tile utilization at 60% (R13): the chains are stitched again by clock leaf
  after the tree, so the tile's hold buffers fell from 3,724 to 1,522, and the outline is sized from the measured growth
  (runs/hsr_closure.rst).
- The flat setup miss through the drain select (RTL change of commit
  `96baca2`, for the flat timing report). Both benches, mutants and coverage
  pass on the new RTL.
- Tile clock pins balanced: tiles 0 and 1 are no longer 110 ps early; the
  eight pins lie within 11.9 ps at SS.
- The flow's port reference now follows the wires as sign-off's does; the
  swap margin is 10 ps.
- Twin M8 and M9 straps in the grid stage, long-wire splits in placement, and
  an ECO stage that only fixes the last misses (runs/hsr_closure.rst).
- make handoff, make scan-chains, make scan-capture-sim (S4) and make
  ir-maps exist and were run on the previous databases (good S4 sequence
  passes, the faulty one fails on tiles 6 and 7 only); they were not yet run
  on the rebuild.

Open (in signoff/pending where they are sign-off misses):
- Flat setup -16.4 ps at SS from the spine's `tile_rst` into tile 7's drain
  `start` register. The top's own sign-off reads that pin at +9.3 ps or
  better: flat the tile's internal reset tree adds to the launch path.
- The tiles' flops sit 30 to 42 ps ahead of the top's at SS with extracted
  wires (within 10 ps at FF): the core's delay chain was set on placement
  estimates. The trunk was not shortened.
- Not finished on the rebuild when this commit was made: scan-capture-sim, shift-ir, ir-maps and make
  handoff. physical-report in shift mode fails on registers behind clock
  gates whose test enable is held (OpenSTA passes no edge there), a fault of
  the script's shift-mode addition.
- The clean run was not of one commit: fixes landed while it ran, at the
  commits listed in runs/hsr_closure.rst.
- One tile mutant survives (a pass clock gate's clock inverted); a bench
  check that sees it must reach inside the design, which sign-off's design
  check refuses.

## Release 1.0

Not made. Release 1.0 needs a clean `make signoff` of one commit with
nothing pending and `make handoff` from it; see "Closed and open".

## Tools and test

The project needs the installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in /opt/orfs/flow
with its ASAP7 platform and fakeram7_256x34, GNU make and Python 3.

The test command is `make ci`. It runs the four-state reset simulation and,
for both levels, `signoff run --only lock,design,bench,mutants,coverage`; the
tile's flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal placement and unconnected supplies, and
scripts/check_floorplan.tcl; then `signoff run --early` on the placed tile
and on the top's synthesized netlist. `.ci/run` calls it.

`make signoff` builds both levels to GDS, runs
`signoff run --record` on each (the tile's beside the top's layout) and then
the project's own checks: reset-sim, scan-sim (scan chain description and
shift simulation), scan-capture-sim (shift to capture, good and faulty
sequence), physical-report, flat-timing, shift-ir and ir-maps. It takes
about four hours on 15 cores. `make handoff` then writes the views of both
levels into build/handoff/ with a manifest and reads each back. Stages can be run alone, from
`make tile-synth` to `make tile-gds` (and `make tile-eco`) and `make top-views` to `make top-gds` (through `make top-eco`, the ECO stages 10_eco and 11_vt);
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
| scripts/ | floorplan, scan, reset, timing, IR and physical checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | plan, interfaces, review |
| runs/ | run table, records, pictures and report excerpts |

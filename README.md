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

![Routed tile](runs/hsr_tile_route.png)

The design is **not signed off**. In this pass the tile was rebuilt on a
denser power grid and run through the full sign-off again: every timing,
routing, DRC, LVS, equivalence and simulation check passes, and it fails on
three items (below). The top now routes: global route after the tree has
no overflow and detailed route ends with no violation, but its GDS and its
sign-off run are not done.

## Targets and results

Tile figures come from `signoff run signoff/hsr_tile.toml --record` on the
routed tile made by the scripts of commit `5ba3168` (runs/signoff.csv). Top
figures are the flow's own after detailed route, on the scripts of commit
`5ba3168` with Liberty views written from the tile's global-route stage, and
rest on the typical-only fakeram7_256x34 model, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 (259 cycles a screen tile) | top bench, workload |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup, routed | no violation, 27 ps uncertainty | +9.9 ps func SS; every mode and corner passes | tile sign-off |
| tile hold, routed | 8 ps uncertainty, no violation | +0.85 ps at FF; every mode and corner passes | tile sign-off |
| top setup and hold | as the tile | flow after route, estimated: setup +51.2 ps, hold -102.5 ps | "Top routing and sign-off" |
| static IR, functional | 3% a rail at 1.25 x power, split top 2.1% and tile 0.3% at 1 x | tile: no figure, the analysis stops at four unconnected port buffers; top not run | tile sign-off |
| static IR, shift | tile 0.375% and top 2.625% at 1.25 x shift power | not run on this pass's tile; grid comparison with a stand-in activity 1.57 mV against 2.36 mV | "Tile power grid" |
| tile power | | 16.95 mW (workload, TT) | tile sign-off |
| tile port skew | 5% of the period | 29.8 ps at SS | tile sign-off |
| tile cells | 22,000 planned | 43,135 after synthesis, 41,132 logic cells signed off | tile sign-off |
| tile outline | aspect 1.4 at 60% utilization | 87.9 x 123.1 um, 60% placed, 65% after the tree | flow reports |
| die | 160 x 430 um planned | 204.1 x 567.0 um | "Top routing and sign-off" |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |

## Closed and open

Closed:
- Specification, review table and reference model; both testbenches pass on
  the RTL and on the tile's synthesized and routed netlists; coverage is 100%
  of lines and branches at both levels and runs in CI.
- Four-state reset simulation in Icarus at both levels (make reset-sim).
- The RTL is frozen at commit `3a5c1c7` ("Sculpin-HSR plan", RTL freeze).
- Tile: timing in every mode at SS, TT and FF, routing, DRC, LVS, antennas,
  equivalence to the synthesized netlist and to the RTL, crossings, clocks,
  power and the port buffers pass in sign-off.
- Top: global route after the tree converges (design review L4) and
  detailed route ends with no violation.

Open:
- Tile sign-off fails on grid and IR, because the four port buffers put in
  before global route have their supply pins on no net (the insertion does
  not tie them), and on electrical, where ``scan_en`` reaches 52 drain-buffer
  SE pins with 0.386 ns slew against 0.32 ns.
- The tile's ECO stage (make tile-eco) failed in its incremental global
  route (GRT-0116 after four hold cells, 199 nets), so the signed-off tile is
  the routed one and the sign-off configuration points at it.
- The top has no GDS or sign-off run. Its layout was built against views
  from the tile's global-route stage; the views are now written from the
  routed tile, so make rebuilds the top. Its flow reports hold -102.5 ps
  after route, not yet read.
- Flat timing, shift IR, the scan shift simulation, the physical report and
  R6, R9, R11 and R12 have no result on this pass's databases.
- The shift-to-capture sequence is not simulated.
- One tile mutant survives: a pass clock gate's clock inverted. The held
  registers then load half a cycle early, and no register reads them at the
  edge in between, so no zero-delay bench can see it. It is listed, not
  removed.
- Every open sign-off item is listed in signoff/pending.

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
`signoff run` on each and then the project's own checks: reset-sim,
scan-sim (scan chain description and shift simulation), physical-report,
flat-timing and shift-ir. It takes hours. Stages can be run alone, from
`make tile-synth` to `make tile-gds` (and `make tile-eco`) and `make top-views` to `make top-gds`;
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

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

The design is **not signed off**. The tile is routed to GDS and has run the
full sign-off, which it fails on two small items and one grid item (below).
The top is placed and has its clock tree, but its global route after the
tree does not converge, so it has no routed database, GDS or sign-off run.

## Targets and results

Layout and sign-off figures come from the scripts of commit `3a5c1c7`, the
project-script figures (make physical-report, scan-sim, shift-ir) from commit
`a996ccf`, and the runs named (runs/README.rst holds the run table). Tile figures are from the full `signoff run` on its routed
database before the ECO; top figures are from its clock-tree stage and rest on
the tile's Liberty views and the typical-only fakeram7_256x34 model, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 (259 cycles a screen tile) | top bench, workload |
| token latency | at most 12 cycles | 11 | tile bench, workload |
| tile setup at SS, routed | no violation, 27 ps uncertainty | +12.5 ps func, +542.8 capture, +1,017.7 shift | "Tile clock tree, routing and first sign-off" |
| tile hold at SS and FF, all modes | 8 ps uncertainty, no violation | -2.3 ps at FF (one endpoint), +13.2 ps at SS | "Tile clock tree, routing and first sign-off" |
| top setup and hold | as the tile | after the tree, estimated: setup +4.2 ps, hold -99.7 ps on the tiles' scan inputs | "Top clock tree and global route" |
| SLVT share | at most 25% of cells | tile 21.5% routed; top 20.1% after the tree | both records |
| static IR, functional | 3% a rail at 1.25 x power, split top 2.1% and tile 0.3% at 1 x | tile VSS 0.312%, VDD within 0.3%; top not run | "Tile clock tree, routing and first sign-off" |
| static IR, shift | as functional (tile 0.375% at 1.25 x) | tile VDD 0.606%, VSS 0.636% at 1.25 x shift power, before the ECO; top not run | make shift-ir, tile |
| tile scan balance | within 5% of the longest chain | 4 x 1,682 flops; every chain of both levels shifts in simulation (top on its clock-tree netlist) | make scan-sim |
| tile cells | 22,000 planned | 43,135 after synthesis, 49,147 placed with 4,801 hold buffers | tile sign-off |
| top cells (without tiles) | 15,000 planned | 24,354 after the tree | "Top clock tree and global route" |
| tile outline | aspect 1.4 at 60% utilization | 87.9 x 123.1 um (1.400), 59.0% placed, 65.3% of cells routed after 4,801 hold buffers | make physical-report, tile |
| die | 160 x 430 um planned | 204.1 x 567.0 um | "Top clock tree and global route" |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |

## Closed and open

Closed:
- Specification ("Sculpin-HSR plan", "Sculpin-HSR interfaces") and review
  table ("Sculpin-HSR design review"), now with the faults found in layout.
- Reference model and generated vectors; top and tile testbenches pass on the
  RTL, including capture-mode and stall runs; mutants pass at both levels;
  coverage is 100% of lines and branches at both levels and runs in CI.
- Four-state reset simulation in Icarus at both levels (make reset-sim): no
  control output is unknown after reset. It runs in CI.
- The tile from synthesis to GDS: clock tree, routing, fill, extraction and
  a full `signoff run`. 15 checks passed outright, and 10 more (gatesim,
  equiv, rtl, routing, antenna, power, drc, lvs, parasitics, clocks) had every
  item pass but failed on pending rows left from before routing, which are
  now removed.
- Scan chain description and scan shift simulation: the tile's four chains
  pass on its routed netlist and the top's 36 on its clock-tree netlist.
  Physical report, flat timing and shift IR scripts are written and shown to
  fail on bad inputs.

Open:
- The tile misses IR on VSS (0.312% against 0.3%) on the stock grid, one hold
  endpoint at FF by 2.3 ps, and the input buffer on four ports. The ECO stage
  (make tile-eco) buffers the ports and repairs hold; the grid needs denser
  straps from the power grid stage on.
- The top's global route after the clock tree overflows over tile 1, where
  repair buffers join the west strip to the centre channel ("Top clock tree
  and global route"). Routing, GDS and sign-off of the top are not done.
- Hold on the tiles' scan inputs at the top (-99.7 ps, estimated), and the
  680 ps top clock latency that the port paths pay OCV on.
- The routed tile misses its shift IR share (0.636% against 0.375%) and
  its 60% utilization (65.3% after hold repair).
- Flat timing has not run, and shift IR and the scan shift simulation have
  not run on a final top; R6, R9, R11 and R12 have no result yet.
- The tile ECO (make tile-eco) was still in detailed routing (538 violations
  after three passes) at the end of this pass, so it has no result.
- The RTL is not frozen: the top's routing may still call for changes.
- The shift-to-capture sequence ("Sculpin-HSR plan", Shift to capture) is not
  simulated.
- One tile mutant survives (a clock gate's clock inverted, invisible at zero
  delay). It is listed, not removed.
- Every open sign-off item is listed in signoff/pending with its figure.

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

`make signoff` builds both levels to GDS (the tile through its ECO), runs
`signoff run` on each and then the project's own checks: reset-sim,
scan-sim (scan chain description and shift simulation), physical-report,
flat-timing and shift-ir. It takes hours. Stages can be run alone, from
`make tile-synth` to `make tile-eco` and `make top-views` to `make top-gds`;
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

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

![Placed top](runs/hsr_top_place.png)

The design is **not signed off**. This is the trial netlist: full-size RTL
and testbenches, constraints for every mode, and both levels placed at the
real clock. Clock trees, routing, GDS and the full sign-off run are not done
yet.

## Targets and results

Figures come from commit `aa57b4a` (the layout figures from runs of its RTL and scripts) and the runs named; the run table in runs/
lists every run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 (259 cycles a screen tile) | top bench, workload |
| token latency | at most 12 cycles | 11 | tile bench, workload |
| tile setup at SS, placed, ideal clocks | WNS at least -44 ps (5% of the period) | +14.3 ps, TNS 0 | "Tile placement at 1.125 GHz" |
| top setup at SS, placed, ideal clocks | WNS at least -44 ps | +2.1 ps, TNS 0 (estimate: tile views before its clock tree) | "Top placement at 1.125 GHz" |
| hold at SS and FF, all modes | 8 ps uncertainty, no violation | not run | |
| SLVT share | at most 25% of cells | tile 23.3% placed (27.2% after synthesis) | "Tile placement at 1.125 GHz" |
| static IR, functional and shift | 3% a rail at 1.25 x power (top 2.1%, tile 0.3%) | not run | |
| tile scan balance | within 5% of the longest chain | 4 x 1,682 flops | "Tile placement at 1.125 GHz" |
| tile cells | 22,000 planned | 42,636 after synthesis | "Tile placement at 1.125 GHz" |
| top cells (without tiles) | 15,000 planned | 19,527 after synthesis | "Top placement at 1.125 GHz" |
| tile outline | aspect 1.4 at 60% utilization | 87.4 x 122.6 um, 59.0% | "Tile placement at 1.125 GHz" |
| die | 160 x 430 um planned | 203.1 x 564.8 um | "Top placement at 1.125 GHz" |

## Closed and open

Closed:
- Specification ("Sculpin-HSR plan" and "Sculpin-HSR interfaces") and the
  review table ("Sculpin-HSR design review"), with the five cases of the
  second review.
- Python reference model and generated vectors; top testbench (workload,
  random with two seeds, regs, resets, edges) and tile testbench (workload,
  random with two seeds, fields, reset) pass on the RTL; mutants pass at both
  levels.
- Both levels synthesized and placed at 0.8889 ns with scan flops, clock gates,
  5% OCV and 27 ps uncertainty, with setup met at SS; the early sign-off
  passes at both levels.

Open:
- Clock trees, routing, GDS, hand-off views and the full `signoff run` at
  both levels, in every mode at SS and FF.
- The project's own scripts for scan shift simulation, four-state reset
  simulation, flat timing, shift IR, skew and insertion delay are not written.
  The tile RTL does not yet simulate in Icarus.
- Hold at the top is -7.8 ps at ideal clocks on port input registers before
  repair; the tile's hold is not run. The spine reset to the top-row tiles
  has 2.1 ps of setup margin.
- The early clock branch for the dispatch and depth output registers (the
  445 ps output budget) is planned in "Sculpin-HSR plan" (Output timing) and not built; it shows
  only after clock tree synthesis.
- The shift-to-capture sequence is specified in "Sculpin-HSR plan" (Shift to capture); its simulation
  on the scan-inserted netlist is not run.
- Every open sign-off item is listed in signoff/pending.
- One tile mutant survives (a clock gate's clock inverted): in a zero-delay
  simulation the gated register then loads half a cycle early, which no
  output shows. It is listed, not removed.
- The planned sizes were exceeded: the tile has about twice the planned
  cells, and the plan's figures are corrected in "Sculpin-HSR plan" (Sizing).

## Tools and test

The project needs the installed tools: `signoff` (the project's sign-off
command; only SIGNOFF PASS counts as signed off), OpenROAD with OpenSTA,
Yosys with read_slang, Verilator, OpenROAD-flow-scripts in /opt/orfs/flow
with its ASAP7 platform and fakeram7_256x34, GNU make and Python 3.

The test command is `make ci`. It runs, for both levels, `signoff run
--only lock,design,bench,mutants`; the tile's flow through placement with its
checks for unconstrained endpoints, unmatched constraints, illegal placement
and unconnected supplies, and scripts/check_floorplan.tcl; then `signoff run
--early` on the placed tile and on the top's synthesized netlist. `.ci/run`
calls it.

Other targets: `make tile-place`, `make top-place` (after `make top-views`),
`make tile-check`, `make top-check`, `make top-report`.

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
| scripts/ | floorplan and scan checks |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | plan, interfaces, review |
| runs/ | run table, records, pictures and report excerpts |

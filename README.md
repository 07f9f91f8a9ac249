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

![Routed tile](runs/hsr_tile_route.png) ![Routed top](runs/hsr_top_route.png)

The design is **not signed off**. Both levels are routed, filled and
streamed to GDS, and `signoff run --record` has been run in full on each.
The tile fails one check (electrical: `scan_en` slew); the top passes its
function, equivalence, routing, DRC, LVS and crossing checks and is open on
timing, electrical, clock slew and IR (below). Both verdicts are SIGNOFF
OPEN: every miss is on the pending list.

## Targets and results

Tile figures come from `signoff run signoff/hsr_tile.toml --record` on
build/hsr_tile/10_eco: the routed tile made by the scripts of commit
`5ba3168`, with the supply pins of its four port buffers tied by the ECO
stage of commit `026489a` (runs/hsr_tile_eco.rst). Top figures come from
`signoff run signoff/hsr_top.toml --record` on the top routed by the flow
scripts of commit `026489a`, with the tile's views written from that routed tile; they rest on
Liberty views of the tile and on the typical-only fakeram7_256x34 model, so
they are estimates. runs/hsr_top_signoff.rst has the top's run.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 (259 cycles a screen tile) | top bench, workload |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup, routed | no violation, 27 ps uncertainty | +9.9 ps func SS; every mode and corner passes | tile sign-off |
| tile hold, routed | 8 ps uncertainty, no violation | +0.85 ps at FF capture; every mode and corner passes | tile sign-off |
| top setup | as the tile | -88.4 ps func SS (47 endpoints, TNS -1.50 ns); shift and capture pass (capture SS +34.5 ps) | top sign-off |
| top hold | as the tile | -4.9 ps FF shift and capture (7 endpoints), -0.7 ps FF func (2) | top sign-off |
| flat timing | | func SS setup -111.3 ps; FF hold -0.7 ps func, -11.6 ps shift, -34.2 ps capture | make flat-timing |
| static IR, functional | 3% a rail at 1.25 x power, split top 2.1% and tile 0.3% at 1 x | tile VDD 0.12%, VSS 0.14%; top VDD 3.25%, VSS 2.69% (estimate) | sign-off ir |
| static IR, shift | tile 0.375% and top 2.625% at 1.25 x shift power | tile VDD 0.161%, VSS 0.185%; top VDD 4.37%, VSS 3.08% | make shift-ir |
| tile power | | 16.95 mW (workload, TT) | tile sign-off |
| tile port skew | 5% of the period | 29.8 ps at SS | tile sign-off |
| tile cells | 22,000 planned | 43,135 after synthesis, 41,132 logic cells signed off | tile sign-off |
| tile outline | aspect 1.4 at 60% utilization | 87.9 x 123.1 um, aspect 1.400, 64.7% (fails 60% -3/+5) | make physical-report |
| die | 160 x 430 um planned | 204.1 x 567.0 um | make physical-report |
| SLVT share | at most 25% | tile 22.4%, top 19.7% | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain (0%) | make physical-report |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage |

## Closed and open

Closed:
- Specification, review table and reference model; both testbenches pass on
  the RTL and on the synthesized and routed netlists of both levels;
  coverage is 100% of lines and branches at both levels and runs in CI.
- Four-state reset simulation in Icarus at both levels (make reset-sim).
- Scan shift simulation through all 36 chains on the final netlists of both
  levels (make scan-sim), which also writes the shift workload.
- The RTL is frozen at commit `3a5c1c7` ("Sculpin-HSR plan", RTL freeze).
- Tile: every sign-off check but electrical passes, among them timing in
  every mode at SS, TT and FF, grid, IR, DRC, LVS, equivalence, crossings,
  clocks, power, gatesim and mutants.
- Top: routed with no detailed-route violation and streamed; equivalence,
  bench, gatesim, mutants, coverage, crossings, structure, grid, routing,
  DRC, LVS, constraints and power pass in sign-off.

Open (every sign-off miss is listed in signoff/pending with its figure):
- Tile electrical: `scan_en` reaches 53 SE pins through one BUFx10 at
  0.386 ns against 0.32 ns. The routed repair in the ECO stage
  (make tile-eco ECO_REPAIR=1) places the buffer, but its detailed route
  did not finish in two hours (runs/hsr_tile_eco.rst).
- Top setup at SS (-88.4 ps) on the drain column from tile 3. The flow's
  repair loads the slow and fast corners in one session and reads this path
  as met (+58.3 ps); with the slow corner alone it reads -88.4 ps, as
  sign-off does. Repair needs a slow-only session.
- Top hold at FF, -4.9 ps on `reg_wdata` inputs in shift and capture.
- Top electrical: slew up to 0.458 ns at the west drain foot (27 pins at
  SS), and the 36 `scan_out` ports have no output buffer after their
  `scan_en` gate (the port buffer script handles inputs only).
- Top clock slew at TT, 66.8 ps against 60 ps on two drain flops.
- Top IR: the grid is the first pass's, and drops 3.25% (functional) and
  4.37% (shift) against 2.1% and 2.625%.
- Tile utilization 64.7% against 60% (-3/+5).
- Flat setup -111.3 ps at SS from the spine's `tile_rst` into tile 3, and
  flat hold at FF of -11.6 ps in shift and -34.2 ps in capture on
  `reg_wdata` (TNS -2.54 ns in capture; the other endpoints not read). Flat
  timing of capture at SS did not finish in this pass.
- The shift-to-capture sequence is not simulated.
- One tile mutant survives: a pass clock gate's clock inverted. The held
  registers then load half a cycle early, and no register reads them at the
  edge in between, so no zero-delay bench can see it. It is listed, not
  removed.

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

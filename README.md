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

Both levels are signed off: `signoff run signoff/hsr_tile.toml` gives
**SIGNOFF PASS** (27 checks), and `signoff run signoff/hsr_top.toml` gives
**SIGNOFF PASS** (29 checks) on the routed top after its ECO stages. Three
of the project's own checks still miss, each on the pending list with its
figure (below): flat setup and hold by under 1 ps, and the tile's
utilization.

## Targets and results

The tile was built from synthesis to GDS by the scripts of commit
`48f06c7`. The top was built to 9_final by the scripts of commit `0b9de2a`,
with its output-port nets renamed on the routed database by
flow/hsr_top/port_net_names.tcl of commit `ff54fb4`; its ECO stages 10_eco
and 11_vt then ran on that database with the scripts of commit `c752288`
(runs/hsr_top_eco.rst). A clean `make signoff` at this commit builds the
top with the renaming rule in its port buffer step, so its nets are named
as in the signed-off database from the start. The clock tree stage's procedure
for delay cells moved to its own file in `0507ef8`, without a change in
function. Tile figures come from `signoff run signoff/hsr_tile.toml
--record` on build/hsr_tile/10_eco (runs/hsr_tile_rebuild.rst). Top figures
come from `signoff run signoff/hsr_top.toml --record` on
build/hsr_top/11_vt; they rest on Liberty views of the tile and on the
typical-only fakeram7_256x34 model, so they are estimates. Own-check figures
come from make scan-sim, physical-report, shift-ir and flat-timing on the
same databases.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 (259 cycles a screen tile) | top bench, workload |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup, routed | no violation, 27 ps uncertainty | +12.0 ps func SS; every mode and corner passes | tile sign-off |
| tile hold, routed | 8 ps uncertainty, no violation | +2.0 ps at FF in every mode | tile sign-off |
| tile slew | 0.32 ns | 0.236 ns worst at SS | tile sign-off |
| top setup | as the tile | +9.6 ps func SS, +136.2 TT, +188.8 FF; capture SS +104.0 ps, shift SS +777.7 ps | top sign-off |
| top hold | as the tile | +4.7 ps at FF in every mode, +19.2 ps at SS | top sign-off |
| top slew | 0.32 ns | 0.302 ns worst at SS | top sign-off |
| flat timing | | func SS setup -0.7 ps (spine `tile_rst` into tile 3); hold -0.2 ps at FF in func and capture inside tile 4; shift passes, capture SS passes | make flat-timing |
| static IR, functional | 3% a rail at 1.25 x power, split top 2.1% and tile 0.3% at 1 x | tile VDD 0.131%, VSS 0.107%; top VDD 1.907%, VSS 1.365% (estimate) | sign-off ir |
| static IR, shift | tile 0.375% and top 2.625% at 1.25 x shift power | tile VDD 0.195%, VSS 0.230%; top VDD 2.140%, VSS 1.978% | make shift-ir |
| top power | | 177.7 mW (workload, TT; estimate) | top sign-off |
| tile power | | 16.93 mW (workload, TT) | tile sign-off |
| tile port skew | 5% of the period | 25.7 ps at SS | tile sign-off |
| tile cells | 22,000 planned | 43,135 after synthesis, 48,519 placed logic cells signed off | tile sign-off, make physical-report |
| tile outline | aspect 1.4 at 60% utilization | 87.9 x 123.1 um, aspect 1.400; 65.6% of the core in cells, 66.1% with taps (fails 60% -3/+5) | make physical-report |
| die | 160 x 430 um planned | 204.1 x 567.0 um | make physical-report |
| SLVT share | at most 25% | tile 21.8%, top 19.8% | make physical-report |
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
- The RTL is frozen at commit `3a5c1c7` ("Sculpin-HSR plan", RTL freeze);
  it has not changed since.
- Tile: SIGNOFF PASS, 27 checks, among them timing in every mode at SS, TT
  and FF, electrical, grid, IR, DRC, LVS, equivalence, crossings, clocks,
  power, gatesim and mutants.
- Top: SIGNOFF PASS, 29 checks, among them setup and hold in every mode
  and corner, electrical, IR, clocks, equivalence, bench, gatesim, mutants,
  crossings, routing, LVS, DRC and levels (the tile's own run on the same
  GDS). The routed top of the last pass missed slack, electrical and ir; two
  ECO stages on its database doubled the M8 and M9 straps, moved 42 drain
  word flops later by useful skew, split 40 long column hops and swapped 81
  cells to a faster threshold (runs/hsr_top_eco.rst). Shift IR passes at
  both levels.

Open (every sign-off miss is listed in signoff/pending with its figure):
- Tile utilization 66.1% with taps against the 65% ceiling of 60% (-3/+5):
  the fanout limit that cured the `scan_en` slew, and the hold repair of the
  scan paths it lengthened.
- Flat timing (make flat-timing): setup -0.7 ps at SS on the spine's
  `tile_rst` into tile 3, and hold -0.2 ps at FF in func and capture inside
  tile 4 on a scan path (the tile alone reads +2.0 ps); runs/hsr_top_eco.rst
  has every mode and corner. The capture-mode port misses of the last
  record came from the flat session's port reference, which now follows the
  top's own registers as sign-off's does.
- Tiles 0 and 1 are clocked about 110 ps ahead of the other six (their
  flops -112 ps from the clk mean at SS).
- The flow's two-corner sessions read port paths up to 20 ps better than
  sign-off, one corner a session, does; the threshold swap's 30 ps margin
  covers it.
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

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
PASS** (26 checks). The top is not: it gives **SIGNOFF FAIL** on one check,
routing, for two M3 spacing violations between the net `net10000` and tile
0's abstract, which the ECO stage's detailed route left after 64 iterations.
Its clocks check now passes (port skew 18.7 ps at SS against 44.4 ps), and
so do its slack in every mode and corner, DRC, LVS and IR. The miss is in
signoff/pending. The design is not signed off.

## Targets and results

Tile figures come from the clean rebuild of runs/hsr_closure.rst (stages at
commit `a271902`; the stamps still matched every input at `57cca77`, and its
sign-off passed again in this run). Top figures and the own checks come
from the run of runs/hsr_top_window.rst: the top rebuilt from its clock
tree at commit `78c9088` and from its ECO stage at `57cca77` (the stages in
between are the same at both), then `signoff run signoff/hsr_top.toml
--record` (runs/signoff.csv), physical-report, flat-timing, reset-sim,
scan-sim, scan-capture-sim, shift-ir and ir-maps at `57cca77`. It is not a
run of one commit from an empty build folder. Top figures rest on Liberty
views of the tile and on the typical-only fakeram7_256x34 model, so they are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 | top sign-off, bench |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup | no violation, 27 ps uncertainty | +23.8 ps func SS, +210.7 TT, +245.4 FF; capture SS +399.9, shift SS +911.6 | tile sign-off |
| tile hold | 8 ps uncertainty | +4.5 ps at FF, +21.4 SS, +12.7 TT, every mode | tile sign-off |
| top setup (estimate) | as the tile | +11.0 ps func SS, +163.6 TT, +204.6 FF; capture SS +11.2, shift SS +820.6 | top sign-off |
| top hold (estimate) | as the tile | +3.9 ps at FF, +24.6 SS, +11.0 TT, every mode | top sign-off |
| slew | 0.32 ns | tile 0.243 ns, top 0.298 ns at SS | sign-off electrical |
| flat timing | | every mode at SS and FF passes: func SS setup +10.0 ps (the top on the view +11.0), capture SS +6.8 ps on `scan_en` into tile 3 (view +11.2), shift SS +68.3; worst hold +3.5 ps at FF | make flat-timing |
| static IR, functional | top 2.1%, tile 0.3% at 1 x | tile VDD 0.136%, VSS 0.134%; top VDD 1.922%, VSS 1.439% (estimate) | sign-off ir |
| power (TT, workload) | | tile 16.64 mW, top 175.3 mW (estimate) | sign-off power |
| tile outline | aspect 1.4 at 60%, at most 12,400 um2 | 89.964 x 126.090 um (11,344 um2); 60.6% cells, 61.0% with taps | make physical-report |
| die | at most 131,000 um2 | 208.170 x 578.880 um (120,505 um2) | top sign-off |
| SLVT share | at most 25% | tile 21.65%, top 20.06% | make physical-report |
| tile clock window | tiles' flops within 25 ps of the top's (func) | -3.5 to -10.6 ps at SS, +3.1 to +21.7 ps at FF | make physical-report |
| top insertion and skew, clk | | 627.2 / 676.0 / 736.9 ps, skew 109.6 ps at SS; port skew 18.7 ps against 44.4 | make physical-report, top sign-off |
| tile insertion and skew, clk | | 263.6 / 289.8 / 328.3 ps, skew 64.7 ps at SS | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain | make physical-report |
| coverage | 90% of lines and branches | 100% at both levels | sign-off coverage |

## Closed and open

Closed:
- Tile utilization at 60% (R13): 60.6% cells, 61.0% with taps, from the
  clean rebuild (runs/hsr_closure.rst).
- The top's port skew: hold cells on setup misses become buffers
  (flow/hsr_top/hold_cells.tcl), and useful skew keeps the registers on
  port paths inside the window (flow/hsr_top/useful_skew.tcl). Sign-off
  reads 18.7 ps at SS (0 of 449 port registers over), where it read
  100.4 ps (runs/hsr_top_window.rst). The top's skew at SS fell from 155.4
  to 109.6 ps.
- The tile's Liberty views carry derated checks, the clock pin's slew and a
  clock-to-output shift for it (scripts/view_checks.tcl); the view reads
  within about 2 ps of flat timing (runs/hsr_views.rst).
- Flat timing passes in every mode at SS and FF. Capture at SS reads
  +6.8 ps on `scan_en` into tile 3, where it read -1.5 ps; the top on the
  tile's view reads +11.2 ps. The path came out faster from this run's ECO
  though no change was aimed at it, and why was not read; the 4.4 ps by
  which the view reads better stays.
- Tile clock window: every tile's flops lie within 25 ps of the top's at SS
  and FF.
- The surviving tile mutant (evaluator 9, pass 3 gate clock inverted) is
  equivalent at the tile's ports under every stimulus the interface allows:
  a pass-3 write would meet the drain snapshot only with a beat 0 one cycle
  after the previous one. The tile bench checks that its workload starts
  every screen tile at the tightest spacing, where a pass-0 gate with an
  inverted clock fails every run. This rests on that argument and on
  simulation, not on a proof.
- scan-capture-sim (S4) on this run: the good sequence has no mismatch; the
  faulty one fails on tiles 6 and 7 (1,307 and 1,546 mismatches) and on 2
  core flops fed from `scan_clk3` flops.
- Shift IR at 1.25 times shift power: tile VDD 0.173% and VSS 0.207%
  (0.375%), top VDD 2.220% and VSS 2.122% (2.625%). The IR maps in runs/
  are of this run.

Open (in signoff/pending where they are sign-off misses):
- Top sign-off, routing: two M3 spacing violations between `net10000` and
  tile 0's abstract at y = 60.232 um, which the ECO's detailed route carried
  from its 18th to its 64th iteration. The GDS passes DRC. A scripted reroute
  of the nets that the ECO's report names is the next step; it is not part
  of this run.
- make handoff was not run on this run's databases.
- The runs were not of one commit from an empty build folder.
- The trunk was not shortened.
- Every call of make reruns the top's 11_vt stage: its SPEF is a copy of the
  ECO's, which keeps the older date. It swapped the same 10 cells each time
  it ran in this pass, but it costs two minutes a call, and two makes on one
  build folder then race on its stamps.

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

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
PASS** (26 checks). The top is not: on the tile's corrected views it gives
**SIGNOFF FAIL** on one check, clocks, because the ECO stage's useful skew
moved a port register 100.4 ps from the port registers' mean, against
44.4 ps. Flat timing now passes everywhere but capture at SS (-1.5 ps on
`scan_en` into tile 3), and the tile clock window passes. Both misses are in
signoff/pending with their figures. The design is not signed off.

## Targets and results

Tile figures come from the clean rebuild of runs/hsr_closure.rst (stages at
commit `a271902`; its inputs are unchanged at `fba0edc`, and its sign-off
passed again in this run). Top figures and the own checks come from the run
of runs/hsr_views.rst: the top rebuilt from its views to GDS at commit
`fba0edc` by `make signoff`, then `signoff run signoff/hsr_top.toml --record`
(runs/signoff.csv), make physical-report, flat-timing, reset-sim, scan-sim,
scan-capture-sim, shift-ir and ir-maps. Top figures rest on Liberty views of the tile and on
the typical-only fakeram7_256x34 model, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,931 pixel-views per 1,000 cycles | 1,976 | top sign-off, bench |
| token latency | at most 12 cycles | 11 | tile sign-off, bench |
| tile setup | no violation, 27 ps uncertainty | +23.8 ps func SS, +210.7 TT, +245.4 FF; capture SS +399.9, shift SS +911.6 | tile sign-off |
| tile hold | 8 ps uncertainty | +4.5 ps at FF, +21.4 SS, +12.7 TT, every mode | tile sign-off |
| top setup (estimate) | as the tile | +10.8 ps func SS, +153.1 TT, +207.3 FF; capture SS +3.7, shift SS +89.6 | top sign-off |
| top hold (estimate) | as the tile | +3.1 ps func FF, +25.9 SS, +13.9 TT; +2.0 at FF in shift and capture | top sign-off |
| slew | 0.32 ns | tile 0.243 ns, top 0.302 ns at SS | sign-off electrical |
| flat timing | | func SS setup +10.7 ps (the top on the view +10.8); capture SS -1.5 ps (`scan_en` into tile 3); func FF, shift SS and FF, capture FF pass; worst hold +3.1 ps at FF | make flat-timing |
| static IR, functional | top 2.1%, tile 0.3% at 1 x | tile VDD 0.136%, VSS 0.134%; top VDD 1.93%, VSS 1.44% (estimate) | sign-off ir |
| power (TT, workload) | | tile 16.64 mW, top 175.3 mW (estimate) | sign-off power |
| tile outline | aspect 1.4 at 60%, at most 12,400 um2 | 89.964 x 126.090 um (11,344 um2); 60.6% cells, 61.0% with taps | make physical-report |
| die | at most 131,000 um2 | 208.170 x 578.880 um (120,505 um2) | top sign-off |
| SLVT share | at most 25% | tile 21.65%, top 20.11% | make physical-report |
| tile clock window | tiles' flops within 25 ps of the top's (func) | -4.0 to -11.9 ps at SS, +2.2 to +23.2 ps at FF | make physical-report |
| top insertion and skew, clk | | 626.7 / 676.4 / 782.1 ps, skew 155.4 ps at SS; port skew 100.4 ps against 44.4 (FAIL) | make physical-report, top sign-off |
| tile insertion and skew, clk | | 263.6 / 289.8 / 328.3 ps, skew 64.7 ps at SS | make physical-report |
| scan balance | within 5% | 1,682 flops on each tile chain | make physical-report |
| coverage | 90% of lines and branches | 100% at both levels | sign-off coverage |

## Closed and open

Closed:
- Tile utilization at 60% (R13): 60.6% cells, 61.0% with taps, from the
  clean rebuild (runs/hsr_closure.rst).
- The tile's Liberty views carry derated checks, the clock pin's slew and a
  clock-to-output shift for it (scripts/view_checks.tcl). On the same routed
  top, the view now reads within 2 ps of flat timing; it read 15 to 28 ps
  better before (runs/hsr_views.rst).
- Flat func setup at SS passes (+10.7 ps, was -16.4 ps).
- Tile clock window: the balance and the report use the tile's mean register
  insertion with derates, and every tile's flops lie within 25 ps of the
  top's at SS and FF.
- physical-report passes in shift at both levels.
- The surviving tile mutant (evaluator 9, pass 3 gate clock inverted) is
  equivalent at the tile's ports under every stimulus the interface allows:
  a pass-3 write would meet the drain snapshot only with a beat 0 one cycle
  after the previous one. The tile bench now checks that its workload starts
  every screen tile at the tightest spacing, where a pass-0 gate with an
  inverted clock fails every run. This rests on that argument and on
  simulation, not on a proof.
- scan-capture-sim (S4) on this run: the good sequence has no mismatch; the
  faulty one fails on tiles 6 and 7 and on 2 core flops fed from
  `scan_clk3` flops.
- Shift IR at 1.25 times shift power: tile VDD 0.173% and VSS 0.207%
  (0.375%), top VDD 2.227% and VSS 2.122% (2.625%). The IR maps in runs/
  are of this run.
- make handoff wrote and read back 14 files a level from this run; it
  reports HANDOFF FAIL, as it must, on the top's sign-off verdict.

Open (in signoff/pending where they are sign-off misses):
- Top sign-off, clocks: the ECO stage's useful skew put
  `u_resolver/disp_count[2]` four delay cells later, 100.4 ps from the port
  registers' mean at SS against 44.4 ps. The useful skew must be capped at
  that window; that cap is not written yet. The same cells raise the top's
  skew at SS from 81.8 to 155.4 ps.
- Flat capture setup at SS: -1.5 ps on `scan_en` into tile 3, where the top
  on the view reads +3.7 ps.
- The runs were not of one commit from an empty build folder: the tile comes
  from the rebuild at `a271902`, the top from `fba0edc`.
- The trunk was not shortened.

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

Routed top: sign-off and own checks
===================================

The top was rebuilt from synthesis with the scripts of this pass (commits
48f06c7 to the one that adds this record), on views written one corner a
session from the signed-off tile (build/hsr_tile/10_eco with its SPEF). The
tile inside it is that tile, whose own run gives SIGNOFF PASS on the same
GDS. Every top figure rests on the tile's Liberty views and the typical-only
fakeram7_256x34 model, so all are estimates.

What changed since the first pass, and why
------------------------------------------

* IR. The shift IR script on the placed top (stand-in activity) put the worst
  VDD drop in the row under the tiles' south edge at y 60.21 um, where the
  last sign-off also had it (clkbuf_4_15, 3.25%): the tiles sit 0.03 um
  above a row edge, that row was kept under each tile, and its rail had no
  strap via (tap cells there, which draw nothing, read 42.7 mV). Rows are now
  cut 0.54 um around each macro. Halving the M5 and M6 pitch (2.7 um) and
  the M7 pitch (5.4 um) cut the strip's drop by a further 23% on VDD and 37%
  on VSS in the same script (56.5 to 43.7 mV and 65.4 to 41.2 mV), and the
  two together to 32.2 and 42.3 mV. Wider M8 straps were refused by pdngen
  (PDN-0107: at most 2.0 um).
* Port buffers. Output ports driven by logic (the 36 ``scan_out`` gates) get
  a BUFx4; the port keeps its net's name (flow/common/port_buffers.tcl). The
  routed database of this pass was built before that naming rule, and its
  written netlist drove each ``scan_out`` twice (the scan simulation read X
  on chains 28 to 31); flow/hsr_top/port_net_names.tcl renamed the 37 nets
  on 9_final, the GDS was streamed again, and the scan simulation passes.
* Clock slew. Each plane's clock leaf buffer is upsized to BUFx16f after the
  plane joins it: clocks now passes (it failed at 66.8 ps against 60 ps).
* Repair margins. Timing the placed top with the slow corner alone and with
  both corners showed no gain to the two-corner session (-7.4 and -37.6 ps on
  the drain column), so the last pass's -88.4 ps came from estimates, not
  corners. The top now repairs with 60 ps of setup margin and 15 ps of hold
  margin, slew with a 20% margin, and flow/hsr_top/useful_skew.tcl moves
  late capture flops behind delay cells where the paths they launch have
  room (2 flops in this run).
* Route reserve. Global route after timing repair stopped at 0.25
  (GRT-0232, "Try reduce the layer adjustment from 25% to 18%") on the west
  edge beside the primitive input; the reserve is 0.2, with no overflow.
  Detailed route took 50 minutes on 6 threads, 11,058 violations after the
  first pass and none at the end.

Sign-off (signoff run signoff/hsr_top.toml --record)
----------------------------------------------------

Verdict: SIGNOFF OPEN, 26 checks passed, open: slack, electrical, ir. DRC
passed in 2,326 s. runs/hsr_top_signoff_summary.txt has the command's output
and the slack of every mode and corner. A first full run of the same
databases failed only levels: it read the tile's sign-off folder while the
tile's run on the re-streamed tile GDS was rewriting it. The recorded run
came after that tile run had passed. The misses::

    slack       setup/func/SS  -76.6 ps  g_tile[3].u_tile/drain_data[41] to u_drain/drain_word[41]; 30 endpoints, -0.608 ns
    electrical  slew (SS)      9 pins over; u_drain/u_west_column/place9234/A 0.353 ns (at most 0.32)
    ir          drop/VDD       2.3607% (at most 2.1), at u_drain/u_plane_bank1_view1/u_ram (188.4, 25.3)

Hold passes in every mode and corner; VSS drop passes. This record and the
pending list first gave the VDD drop as 2.214%, a figure from an earlier run;
the recorded run's report and the summary read 2.3607% (16.5 mV).

Own checks on the same databases
--------------------------------

::

    SCAN SIM PASS (580 s), 36 chains on the renamed netlist
    SHIFT_IR hsr_top VDD 16.512 mV 2.621%, VSS 13.100 mV 2.079% (limit 16.538 mV, 2.625%): PASS
    PHYSICAL slvt_share 19.51%; outline 204.066 x 567.000 um
    PHYSICAL tiles 0 and 1: flops -112 ps from the clk mean at SS; tiles 2 to 7 within +-17 ps

The shift IR script read the flow's SPEF of 9_final, written before the
renaming, so the 37 renamed nets had no parasitics there.

Flat timing (make flat-timing, on the sign-off outputs of both levels)::

    func    SS  setup flat   -88.3 top   -76.6 tile    12.0   hold flat   12.8 top   30.6 tile   14.7
        worst setup: g_tile[3].u_tile/u_tile_drain/drain_data[41]$_SDFF_PN0_/QN -> u_drain/drain_word[41]$_DFF_P_/D
    func    FF  setup flat   137.7 top   174.1 tile   239.2   hold flat   -0.2 top   11.9 tile    2.0
        worst hold:  g_tile[4].u_tile/u_tile_in/beat0_chain[42]$_DFF_P_/QN -> g_tile[4].u_tile/u_tile_in/g_group[0].g_edge[2].offset_q[8]$_DFF_P_/SI
    shift   SS  setup flat    30.7 top   486.0 tile   936.3   hold flat   23.9 top   32.9 tile   23.9
    shift   FF  setup flat   599.4 top   822.9 tile  1085.9   hold flat    5.9 top   12.6 tile    5.9
    capture SS  setup flat    52.0 top   134.8 tile   560.2   hold flat  -28.2 top   13.9 tile   14.7
        worst hold:  scan_en -> u_regs/reg_rdata[11]$_DFFE_PP_/SE
    capture FF  setup flat   576.8 top   575.7 tile   856.9   hold flat  -12.6 top    8.4 tile    2.0
        worst hold:  reg_req -> u_regs/request$_SDFFE_PP0P_/D

The port paths of the last two hold misses read their budgets against the
mean clock arrival of the flat netlist, which includes the tiles' registers;
the top alone passes them. The -0.2 ps lies inside tile 4.

What is left
------------

* Setup on the drain column from tile 3: tile 3's clk pin is reached about
  100 ps after tiles 0 and 1, and its drain bits then cross about 450 um of
  strip. Clocking the upper tiles earlier moves the spine's ``tile_rst``
  into them the other way (+57.8 ps estimated), so both need the trunk and
  the column together.
* The west column's repeaters: nine inputs over the slew limit by up to
  33 ps; an ECO of upsized drivers on the routed database is the next step.
* IR: 0.26 points over at the south-east plane; the M8 straps over the strip
  are at 1.6 um of the 2.0 um allowed.

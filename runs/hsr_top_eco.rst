Top ECO on the routed database
==============================

The routed top of the last pass (9_final, scripts of commit 0b9de2a) was
SIGNOFF OPEN on slack, electrical and ir. All three were fixed on that
database in two scripted stages rather than a new build, since each cause
was local: 10_eco (flow/hsr_top/eco.tcl) and 11_vt
(flow/hsr_top/vt_swap.tcl). make builds both from 9_final. The tile and its
views are unchanged. The figures below rest on the tile's Liberty views and
the typical-only fakeram7_256x34 model, so they are estimates.

Causes
------

* IR. Sign-off read 2.3607% of VDD drop at the south-east plane
  (``u_plane_bank1_view1``, 188.4, 25.3 um) against the top's 2.1%. The
  last record and pending list gave 2.214%, a figure from an earlier run;
  the recorded run's report says 2.3607%. The nearest VDD bumps are 26 um to
  the west, so the current reaches the plane along the strip's M8 straps.
  The shift IR script on the routed top read 16.53 mV there. With M8, M9
  and V8 near zero resistance it read 5.87 mV, with M7 added 2.05 mV, and
  with M6 alone near zero 6.17 mV. Most of the drop was in M8 and M9.
* Setup. The drain column from tile 3 missed by 76.6 ps on 30 drain word
  registers (TNS -0.608 ns). Those registers launch plane writes with over
  400 ps to spare, so their clocks can move later.
* Slew. Nine column repeater inputs read up to 0.353 ns at SS. Each sits at
  the end of a two-pin hop of 100 to 140 um whose slew comes from the wire
  (0.329 ns behind a BUFx5 on the east column's 139 um hop into
  ``place8955``), so a larger driver does not cure it.

Fixes
-----

* Power straps (flow/hsr_top/power_straps.tcl). Each M8 strap over the
  south strip gets a twin of its own net 4.17 um below it, and each M9 strap
  a twin 4.17 um to its west, joined by copies of the grid's own via
  arrays: 3 M8 and 12 M9 straps and 342 via arrays on VDD, 3, 11 and 334
  on VSS. Neither layer carries signals. On 9_final the shift IR script
  read 16.53 to 13.44 mV on VDD and 13.11 to 12.46 mV on VSS.
* Useful skew (flow/hsr_top/useful_skew.tcl, as in the clock tree stage):
  42 flops behind 1 to 5 BUFx12 delay cells on their leaves, judged on the
  stage's own extraction of 9_final, which read the same -76.6 ps and
  -0.603 ns as sign-off.
* Long wires: a BUFx6f halfway along each two-pin net over 100 um whose load
  reads over 0.288 ns (40 nets, the 9 failing pins among them).
* Hold repair with a 5 ps margin (17 hold buffers), then a detailed route of
  every net from the guides: 0 violations after 7 passes.
* 11_vt: cells on paths short of 30 ps get the next faster threshold of the
  same footprint, hold cells excepted (81 cells). The first version, with a
  5 ps margin, left the ``disp_ready`` port path at -14.0 ps in sign-off
  where this two-corner session read +6.5 ps: the port budgets count from
  the register nearest the mean at every loaded corner.

What did not work
-----------------

* With the routed wires kept, the ECO's detailed route read 642,000
  violations at 40% of its first pass (the first route of the top read
  4,300 there). It routes every guided net again over its own old wires.
  The stage now removes every signal wire and routes from the guides.
* repair_design on the extracted wires took its new nets for short
  (EST-0027) and left west column pins at up to 0.593 ns once routed. The
  long-wire split replaced it.
* repair_timing's own threshold swap (-sequence vt_swap) crashed in the
  global router's callback on the routed database; 11_vt swaps by odb.

Sign-off (signoff run signoff/hsr_top.toml --record)
----------------------------------------------------

On build/hsr_top/11_vt, scripts of commit c752288: **SIGNOFF PASS**, 29
checks passed (DRC in 1,575 s). runs/hsr_top_signoff_summary.txt has the
command's output and the slack of every mode and corner. The first run, on
11_swap, passed 28 checks and failed slack alone at -14.0 ps (above).

.. list-table::
   :header-rows: 1

   * - figure
     - 9_final (last pass)
     - 11_vt
   * - setup WNS, func SS
     - -76.6 ps, 30 endpoints, TNS -0.608 ns
     - +9.6 ps
   * - setup WNS, capture SS / shift SS
     - +113.7 / +780.0 ps
     - +104.0 / +777.7 ps
   * - hold WNS at FF, every mode
     - +9.8 ps
     - +4.7 ps
   * - worst slew at SS
     - 0.353 ns, 9 pins over 0.32 ns
     - 0.302 ns, none over
   * - static drop VDD / VSS
     - 2.3607% / 1.8817%
     - 1.907% / 1.3647%
   * - power (workload, TT)
     - 177.3 mW
     - 177.7 mW

Own checks on 11_vt
-------------------

::

    SCAN SIM PASS (617 s), 36 chains
    SHIFT_IR hsr_top VDD 13.483 mV 2.140%, VSS 12.460 mV 1.978% (limit 16.538 mV, 2.625%): PASS
    PHYSICAL slvt_share 19.84%; skew clk 136.3 ps; insertion clk 608.6 / 633.0 / 744.8 ps
    PHYSICAL tiles 0 and 1: flops -112 ps from the clk mean at SS; tiles 2 to 7 within +-17 ps

The clock's spread grew, since 42 drain word flops now sit up to 105 ps
behind their leaves by design.

Flat timing (make flat-timing on the sign-off outputs of both levels).
flat_timing.tcl now takes the top's port references from the top's own
registers, as sign-off does with the tiles as blocks (commit aa26b9e);
before, the flat session counted every tile register into the mean, which
gave the capture-mode port misses of the last record::

    func    SS  setup flat   -0.7  top   30.1  tile  12.0   hold flat 12.8  top 19.2  tile 14.7
        worst setup: u_spine/tile_rst$_DFF_P_/QN -> g_tile[3].u_tile/u_tile_drain/drain_data[3]$_SDFF_PN0_/D
    func    FF  setup flat  200.5  top  200.5  tile 239.2   hold flat -0.2  top  4.7  tile  2.0
        worst hold:  g_tile[4].u_tile/u_tile_in/beat0_chain[42]$_DFF_P_/QN -> g_tile[4].u_tile/u_tile_in/g_group[0].g_edge[2].offset_q[8]$_DFF_P_/SI
    capture SS  setup flat   63.0  top 120.7  tile 560.2   hold flat 12.8  top 18.2  tile 14.7   PASS
    capture FF  setup flat  498.9  top 567.0  tile 856.9   hold flat -0.2  top  4.7  tile  2.0
    shift   SS  setup flat  141.8  top 140.5  tile 936.3   hold flat 23.9  top 26.5  tile 23.9   PASS
    shift   FF  setup flat  566.2  top 596.9  tile 1085.9  hold flat  0.7  top  4.7  tile  5.9   PASS

Left open
---------

* Flat setup at SS misses by 0.7 ps on the spine's ``tile_rst`` into tile
  3, whose pin the 11_vt stage's own timing, with the tile's view, reads
  at +30.8 ps. The 31 ps between the view and the flat netlist on that
  path was not traced. Flat hold at FF misses by 0.2 ps inside tile 4 on a scan
  path, as in the last record (the tile alone +2.0 ps).
* The flow's two-corner sessions still misjudge port budgets by up to
  20 ps; the swap margin covers it here, not a fix in the sessions.
* The ECO scripts repeat some lines of flow/common/eco.tcl,
  detail_route.tcl and final.tcl (placement locking, the antenna loop, the
  fill list). Those files also build the signed-off tile, so they were
  left as they are.

Tile clock tree, routing and first sign-off
===========================================

The tile was taken from placement to GDS with flow/hsr_tile/cts.tcl and the
common global route, detailed route and final stages, then through a full
``signoff run``. RTL and scripts are those of commit 3a5c1c7, except the
Makefile's ECO stage, which came after.

Clock tree
----------

The tree is BUFx12 in LVT, estimated as M5 wire. The first tree left 4,615
hold endpoints at FF, down to -67 ps. Most were scan links (1,489 SI pins)
and input ports with zero minimum delay (528 D pins), because the gated
branches of the tree arrive up to 138 ps apart. A hold margin of 10 ps then
took 6,379 buffers (+7.3% area). The margin was cut to 5 ps, which flat timing
still covers by the figures seen on this kit, and the repair took 4,801
buffers (+5.4%, 65% utilization).

::

    Clock clk
      302.9 source latency u_tile_drain/token_last$_DFF_P_/CLK ^
     -111.8 target latency u_tile_drain/g_buffer[2].u_gate/u_icg/CLK ^
    [INFO RSZ-0032] Inserted 4801 hold buffers.
    worst slack max 6.2
    worst slack min 3.0

Routing
-------

Global route at 0.3 (0.5 on M2) ran without overflow: M2 57%, M3 56%, M4 24%,
M5 21%, M6 1.4%. Detailed route took 118 minutes on 8 threads, with 13,288
violations after the first pass, 1,004 after the third and none at the end.
Antenna checks found nothing.

First fill placement stopped with ``DPL-0050 No fillers found for RVTN``,
since each threshold's rows take fill of their own implant, so fill is now
drawn from all three flavours.

Sign-off
--------

The run gave SIGNOFF FAIL with 15 checks passed. Ten more (gatesim, equiv,
rtl, routing, antenna, power, drc, lvs, parasitics, clocks) had every item
pass and failed only on their pending rows from before routing, which are
now removed. The summary is in hsr_tile_signoff_summary.txt, the failing
hold path in hsr_tile_route_hold_path.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +12.5
     - +221.8
     - +264.7
   * - setup, shift (ps)
     - +1017.7
     - +1070.5
     - +1097.4
   * - setup, capture (ps)
     - +542.8
     - +730.8
     - +818.8
   * - hold, func and shift (ps)
     - +14.4
     - +5.9
     - -2.3
   * - hold, capture (ps)
     - +13.2
     - +5.3
     - -2.3

Clock latency 265 ps at SS, skew 45.7 ps, port skew 23.0 ps, clock-pin slew
27.6 ps. Power 17.25 mW in the workload. DRC 0 judged markers (12,239 in
rules that stock blocks break too), router 0, LVS clean by trace. 49,147
placed cells, 65.7% utilization, SLVT 21.5%.

Misses:

- ``ir``: VSS drop 0.312% (2.19 mV at clkbuf_leaf_84_clk_regs) against 0.3%,
  on the stock grid. VDD is within the limit.
- ``slack``: one hold endpoint at FF by 2.3 ps,
  u_tile_in/edge_step[14] to an evaluator's SI pin.
- ``electrical``: beat_data[0], beat_data[1], beat_valid and rst reach logic
  without a buffer, since timing repair took theirs away.

The ECO stage (flow/common/eco.tcl) puts a buffer back on each of those ports
and repairs hold on the extracted database. Its first run added the four port
buffers and 342 hold buffers (339 endpoints under the 5 ps margin), and then
routed again every net of a cell that legalization had moved, 1,656 nets. That
route had 538 violations after three passes and 80 minutes, on a loaded
machine, when this pass ended, so the ECO has no result yet. Re-routing only
the nets of new cells, with the neighbours held, should shorten it. The grid miss needs denser M5 and
M6 straps from the power grid stage on, which was not run in this pass.

Project scripts
---------------

On the same routed database:

::

    PHYSICAL slvt_share     21.50% (10569 of 49147)                     <= 25%            pass
    PHYSICAL utilization    65.3% cells, 65.7% with taps                60% (-3, +5)      FAIL
    PHYSICAL aspect         1.400 (87.912 x 123.120 um)                 1.4 +-1%          pass
    PHYSICAL scan_balance   1682, 1682, 1682, 1682 flops, 0.00% spread  within 5%         pass
    PHYSICAL insertion clk  261.4 / 285.4 / 310.0 ps at 6728 registers  min / mean / max  report
    PHYSICAL skew clk       48.6 ps, 86.2 ps with derates                                 report
    SCAN SIM PASS (82 s)
    SHIFT_IR VDD       3.819   0.606%     96997 FAIL
    SHIFT_IR VSS       4.006   0.636%     96997 FAIL

The shift trace covers every pin. The shift IR script reads about twice
sign-off's drop for the same power and has not been reconciled with it; both
say the stock grid is too weak for the tile's share. The hold buffers took
utilization from 59.0% to 65.3%.


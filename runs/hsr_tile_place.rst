Tile placement at 1.125 GHz
===========================

The scan-swapped tile was placed with 16 evaluators at SS (0.63 V, 100 C)
with 5% OCV, 27 ps setup uncertainty and ideal clocks. The run decided the
tile outline and showed that the tile RTL needs no further pipelining for
the trial.

First placement
---------------

The first placement of an earlier tile netlist missed by 152.9 ps, and every
worst endpoint was a scan-enable pin::

  -152.9    16      u_tile_drain/buffer_tag[307]$_DFF_P_/SE      scan_en

Slew repair had put 15 BUFx16f buffers in series on ``scan_en``, which
arrived at 958 ps. The functional paths alone were at -40.1 ps. One timing
repair pass on the worst path removed the chain, and the later RTL (with the
column term added as at most three shifted gradients) placed with positive
slack.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis
     - 42,636 (6,728 flops, 74 clock gates)
   * - area after synthesis
     - 5,612.9 um2, 6,103.4 um2 with flops counted as SDFH
   * - outline
     - 87.426 x 122.580 um (aspect 1.402)
   * - placed utilization
     - 59.0%
   * - scan chains
     - 4 x 1,682 flops
   * - placed WNS / TNS (SS)
     - +14.3 ps / 0
   * - VT share after placement
     - LVT 25.8%, RVT 50.9%, SLVT 23.3%

The worst path runs from a beat 0 hold register through the per-pass offset
adder in ``hsr_tile_in`` (17 logic levels). The excerpt is in
``hsr_tile_place_worst_path.txt``.

The cell count is about twice the 22,000 planned, and the outline grows from
the planned 65 x 91 um accordingly. Eight evaluators would need 512 raster
cycles a screen tile and 15 token cycles, so they cannot meet the throughput
goal or the 12-cycle token bound, and 32 evaluators are larger still. 16
evaluators stay, and the plan's sizes are corrected instead.

Not checked here: hold, the fast corner, clock tree and routing. Synthesis
alone gives 27.2% SLVT cells, over the 25% limit, and only placement repair
brings the share under it.

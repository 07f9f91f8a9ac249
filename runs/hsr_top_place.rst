Top placement at 1.125 GHz
==========================

The top was placed with the eight tiles as macros, read through Liberty views
written from the placed tile, at SS with 5% OCV, 27 ps setup uncertainty and
ideal clocks. Three runs decided the spine's buffering and the func
constraints of the scan pins.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - func WNS / TNS (ps)
     - worst path
   * - first tile views (tile 94.1 x 132.0 um)
     - -45.2 / -87.9
     - spine ``tile_rst`` to tiles 7 and 3
   * - new tile views (tile 87.4 x 122.6 um), placement buffers only
     - -75.0 / -69.4
     - spine ``tile_rst`` to tiles 3 and 7
   * - spine repeater chains
     - -15.2 / -29.8
     - spine ``tile_rst`` to tile 7 (tile setup 336.7 ps)
   * - true tile view
     - -15.4 / -30.3
     - spine ``tile_rst`` to tile 7; drain paths +65.6
   * - setup repair after placement, reset bound only in func
     - +2.1 / 0
     - spine ``tile_rst`` to tile 7; drain paths +64.9

Timing-driven global placement left about 1,250 buffers scattered on the 295
spine nets. The stage ``spine_repeaters.tcl`` removes them and builds BUFx12f
chains every 60 um up the centre channel, staggered in 12 phases (about 2,180
repeaters). Global route then shows no overflow anywhere, the centre channel
included::

  global route has no overflow, centre channel 96.570-106.560 um x 60.240-562.692 um

The worst path is the tile reset: the spine register reaches the pin of tile
7 at 540 ps, and the tile's view asks 337 ps of setup there because ``rst``
fans out inside the tile. The excerpt is in ``hsr_top_place_worst_path.txt``.

Scan pins in func
-----------------

With ``scan_en`` held at 0 no scan mux passes SI, so ``scan_in`` is held at 0
by case analysis in func, as the testbench configuration holds it. An input
delay with a false path failed the early sign-off twice: the tile views have
no setup arc on ``scan_in`` for the exception to match, and on chain 32 the
false path removed the bound of the ``clk`` to ``reg_clk`` crossing.

Tile view
---------

The first views hid the drain paths. ``write_timing_model`` takes the tile's
clock-tree path from the clock arrivals of the timing graph even with an
ideal clock, and before the tile has a tree one clock gate drives 560 drain
buffer flops on an unbuffered net (1,746 ps at ``buffer_depth[0]``). The view
then carried a 1,663 ps clock-tree path that the top took off every drain
output, so the drain paths read +1,612 ps. ``tile_views.tcl`` now gives the
clock gates' CLK to GCLK arcs zero delay while the tile has no tree, which
makes that path 0 at every corner and leaves the data arcs as they were. With
the true view, timing-driven placement worked on the drain chains, which then
passed with +65.6 ps and needed no rework.

The last run adds ``repair_timing`` after ``repair_design`` in placement, and
drops the one-period bound on ``rst_n`` and ``reg_rst_n`` from the flow's
repair constraints, where it also bound their 2.5 ns path from ``scan_clk0``
and showed -226.5 ps that no mode's own constraints have. The functional
bound stays in the func constraints.

Result
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top cells after synthesis
     - 19,527
   * - die
     - 203.1 x 564.8 um
   * - func WNS / TNS
     - +2.1 / 0 ps (spine ``tile_rst`` to tile 7)
   * - worst drain path
     - +64.9 ps (tile 3 to ``u_drain/drain_word[53]``)
   * - shift WNS
     - +712.2 ps (tile 7 to ``scan_out[30]``)
   * - capture WNS
     - +177.5 ps (``scan_en`` to tile 3)
   * - hold at ideal clocks, every mode
     - -7.8 ps (``prim_data[58]`` and ``reg_addr[2]`` input registers)
   * - global route
     - no overflow on any layer, none in the centre channel
   * - early sign-off on the placed top (spine repeater run)
     - lock, placement, sdc (30 of 30), constrained (26 of 26) and exceptions
       (3 of 3) pass

The figures rest on views of a tile without a clock tree and on the
typical-only plane model, so they are estimates. The spine reset has only
2.1 ps of margin because the tile asks 336.7 ps of setup on ``rst``, which
fans out unbuffered inside the tile. Hold is left for repair after the
clock trees, and the tile views must be written again from the tile's
database after its tree, before the top's tree is balanced to the tile's
insertion delay. The early sign-off was not repeated on the last run.

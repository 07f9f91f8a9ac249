Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty, and with ideal clocks, since no clock tree is built yet. Hold is
at ideal clocks with 8 ps and before any hold repair. Area is the placed
standard-cell area without taps. The top's figures rest on Liberty views of
the placed tile and on the typical-only fakeram7_256x34 model, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
     - record
   * - tile, first placement
     - placement
     - -152.9
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - Tile placement at 1.125 GHz
   * - tile, commit fc5717a RTL
     - placement
     - +14.3
     - 0
     - not run
     - not run
     - not run
     - 6,107
     - Tile placement at 1.125 GHz
   * - top, first tile views
     - placement
     - -45.2
     - -87.9
     - -7.8
     - 0
     - not run
     - 3,325
     - Top placement at 1.125 GHz
   * - top, new tile views
     - placement
     - -75.0
     - -69.4
     - not kept
     - not run
     - not run
     - not kept
     - Top placement at 1.125 GHz
   * - top, spine repeaters
     - global route
     - -15.2 (drain paths -51.0 with a true view)
     - -29.8
     - -7.8
     - 0
     - not run
     - not kept
     - Top placement at 1.125 GHz
   * - top, true tile view
     - placement
     - -15.4
     - -30.3
     - -7.9
     - not run
     - not run
     - not kept
     - Top placement at 1.125 GHz
   * - top, setup repair in placement
     - global route
     - +2.1
     - 0
     - -7.8
     - 0
     - not run
     - not kept
     - Top placement at 1.125 GHz

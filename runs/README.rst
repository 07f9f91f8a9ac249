Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty. Hold is at FF with 8 ps. Up to placement the clocks are ideal
and hold is before repair; from the clock tree on, clocks are propagated and
the flow's figures use estimated parasitics, while sign-off's use extracted
ones. Area is the placed standard-cell area without taps, fill or decap.
The top's figures rest on Liberty views of the tile and on the typical-only
fakeram7_256x34 model, so they are estimates.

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
   * - tile, clock tree, 10 ps hold margin
     - clock tree
     - not kept
     - not kept
     - 6,379 hold buffers
     - not run
     - not run
     - +7.3%
     - Tile clock tree, routing and first sign-off
   * - tile, commit 3a5c1c7
     - clock tree
     - +6.2
     - 0
     - +3.0
     - not run
     - not run
     - 6,791
     - Tile clock tree, routing and first sign-off
   * - tile, commit 3a5c1c7
     - global route
     - +1.6
     - 0
     - +3.7
     - 0
     - not run
     - 6,816
     - Tile clock tree, routing and first sign-off
   * - tile, commit 3a5c1c7, sign-off
     - GDS, full sign-off
     - +12.5
     - 0
     - -2.3
     - 0
     - 0 judged, 12,239 stock
     - 6,771
     - Tile clock tree, routing and first sign-off
   * - top, tree builder's delay ahead of the mux
     - clock tree
     - -102.9 (scan_en to scan_out, flow only)
     - -2,668.1
     - 4,893 hold buffers
     - not run
     - not run
     - not kept
     - Top clock tree and global route
   * - top, delay after the muxes, BUFx2 hold repair
     - clock tree
     - -14.5
     - -14.8
     - 3,896 hold buffers
     - not converging
     - not run
     - not kept
     - Top clock tree and global route
   * - top, hold cells, column drain OR
     - clock tree
     - +4.2
     - 0
     - -99.7
     - not converging
     - not run
     - not kept
     - Top clock tree and global route
   * - top, column ORs packed at the strip feet
     - global route
     - +3.3 (tree)
     - 0
     - -100.5 (tree)
     - 175 after 50 passes
     - not run
     - not kept
     - Top routing and sign-off
   * - top, drain feet, views of the tile of commit 3a5c1c7
     - global route
     - +5.7
     - 0
     - +5.0
     - 0
     - stopped in detailed route
     - not kept
     - Top routing and sign-off
   * - tile, M5 at 1.8 um, M6 at 2.7 um, hold cells
     - clock tree
     - +9.7
     - 0
     - +2.7, 2,888 hold cells
     - not run
     - not run
     - 6,730
     - Tile grid and second sign-off
   * - tile, M5 at 1.8 um, M6 at 2.7 um, hold cells
     - global route
     - +5.0
     - 0
     - +3.9, 240 more hold cells
     - 0
     - not run
     - 6,757
     - Tile grid and second sign-off
   * - top, drain feet, views of the tile's global route stage
     - global route
     - +1.2
     - 0
     - +4.8
     - 0
     - not run
     - not kept
     - Top routing and sign-off
   * - tile, commit 5ba3168, sign-off
     - GDS, full sign-off
     - +9.9
     - 0
     - +0.85
     - 0
     - 0
     - 6,711
     - Tile grid and second sign-off
   * - top, commit 5ba3168, views of the tile's global route stage
     - detailed route
     - +51.2 (flow)
     - 0
     - -102.5 (flow)
     - 0
     - 0 router violations
     - not kept
     - Top routing and sign-off
   * - tile 10_eco (supply pins tied), sign-off
     - GDS, full sign-off
     - +9.9
     - 0
     - +0.85
     - 0
     - 0
     - 6,711
     - Tile ECO stage; runs/hsr_tile_signoff_summary.txt
   * - top, commit 026489a, views of the routed tile
     - GDS, full sign-off
     - -88.4
     - -1,499
     - -4.9
     - 0
     - 0 router violations
     - not kept
     - Routed top: sign-off and own checks
   * - tile, commit 48f06c7 (fanout limit), rebuilt from synthesis, sign-off
     - GDS, full sign-off PASS
     - +12.0
     - 0
     - +2.0
     - 0
     - 0
     - 6,809
     - Tile rebuilt with a fanout limit (hsr_tile_rebuild.rst)
   * - top, this pass (denser grid, port buffers, margins), views of the signed-off tile
     - GDS, full sign-off
     - -76.6
     - -608
     - +9.8
     - 0
     - 0 router violations
     - not kept
     - Routed top: sign-off and own checks (hsr_top_signoff.rst)
   * - top, ECO stages 10_eco and 11_vt on the last pass's routed top
     - GDS, full sign-off PASS
     - +9.6
     - 0
     - +4.7
     - 0
     - 0 router violations
     - not kept
     - Top ECO on the routed database (hsr_top_eco.rst)
   * - tile, clean rebuild (commit ``a271902``)
     - sign-off
     - +23.8
     - 0
     - +4.5
     - 0
     - 0
     - 6,591
     - Closure pass: clean rebuild of both levels
   * - top, clean rebuild (commit ``4c9dd2f``)
     - sign-off
     - +9.3
     - 0
     - +6.1
     - 0
     - 0
     - not kept
     - Closure pass: clean rebuild of both levels
   * - top on the corrected tile views (commit ``fba0edc``), tile of the clean rebuild
     - GDS, full sign-off FAIL (clocks, port skew)
     - +3.7
     - 0
     - +2.0
     - 0
     - 0
     - not kept
     - Tile views with derates, and the top rebuilt on them (hsr_views.rst)
   * - top from its tree, hold cells and port window (commits ``78c9088``, ``589f871``, with long-hop split)
     - GDS, sign-off FAIL (slack, capture SS), stopped in DRC
     - -158.0
     - -306.5
     - not kept
     - 0
     - 2 router violations
     - not kept
     - Hold cells, the port register window (hsr_top_window.rst)
   * - top from its ECO (commit ``57cca77``), tile of the clean rebuild
     - GDS, full sign-off FAIL (routing, two M3 spacing violations)
     - +11.0
     - 0
     - +3.9
     - 0
     - 2 router violations, DRC clean
     - not kept
     - Hold cells, the port register window (hsr_top_window.rst)
   * - tile and top, ``make signoff`` of commit ``97996ad`` from an empty build folder (own checks at ``4665211``)
     - GDS, full sign-off PASS at both levels, ``--release`` PASS
     - tile +23.8, top +10.7
     - 0
     - tile +4.5, top +3.9
     - 0
     - 0 router violations, DRC clean
     - tile 6,591, top 4,288
     - Release run: make signoff from an empty build folder (hsr_release_run.rst)
   * - top, release 1.1 ECO (12_count on release 1.0's routed top), seven runs
     - placed with hold repaired; six detailed routes stopped on DRT-1231 in their third iteration, the seventh was stopped at 745 violations
     - +10.7 (before the route, new nets without wires)
     - 0
     - +3.9
     - not read
     - 745 router violations after the seventh iteration (run 7)
     - not kept
     - Release 1.1: visible pixel-view count by ECO (hsr_top_visible_count_eco.rst)
   * - top, release 1.1 ECO, run 19 with 13_repair (commit ``b63ecaf``, on release 1.0's build folder)
     - GDS; sign-off FAIL on one check (goal nets_rerouted 1,365, at most 1,144), 29 checks pass; own checks pass
     - +7.1
     - 0
     - +3.9
     - not read
     - 0 router violations, DRC clean
     - 4,374
     - Release 1.1: visible pixel-view count by ECO (hsr_top_visible_count_eco.rst)
   * - top, release 1.1 ECO, runs 21 to 25: the route keeps the released wires (commit ``9b14d72``, on release 1.0's build folder)
     - guides cleared: 348 router violations after 13 iterations, stopped; run 24 with its released wires given back and checked by check_drc: GDS, sign-off FAIL on one check (goal nets_rerouted 1,196, at most 1,144), 29 checks pass; own checks pass
     - +6.2
     - 0
     - +3.9
     - not read
     - 0 router violations, DRC clean
     - 4,374
     - Release 1.1: visible pixel-view count by ECO (hsr_top_visible_count_eco.rst)
   * - top, release 1.2: ``make signoff`` of commit ``402ecb5`` (tile stages built at ``abd5e2b``), top sign-off again at ``63965d7``
     - GDS; tile SIGNOFF PASS; top SIGNOFF PASS (28 checks) after the crossing entry named the held data as synthesized; own check physical-report FAIL (tile clock window at FF, tiles 2 and 3)
     - +4.2
     - 0
     - +2.9
     - 0
     - 0 router violations, DRC clean
     - 4,367
     - Release 1.2: the top laid out again (hsr_release_1_2_run.rst)
   * - top, release 1.3: ``make top-gds`` and ``make own-checks`` of commit ``04ee0a6`` (the top from its tree, SLVT delay lines)
     - GDS; top SIGNOFF PASS (29 checks); tile clock window met; own check flat-timing FAIL (hold -1.4 ps flat in capture at FF, tile 5 into ``u_drain``)
     - +10.9
     - 0
     - +6.4
     - 0
     - 0 router violations, DRC clean
     - 4,369
     - Release 1.3: the top's clock balanced at both corners (hsr_release_1_3_run.rst)
   * - top, release 1.4: ``make top-gds`` of commit ``5db639f`` (11_vt and GDS again, the swap stage's hold margin at tile outputs) and ``make own-checks`` of ``10c2959``
     - GDS; top SIGNOFF PASS (29 checks); every own check passes, flat timing included (hold +3.2 ps flat at FF, inside tile 4)
     - +10.9
     - 0
     - +6.8
     - release 1.3's route
     - 0 router violations, DRC clean
     - 4,369
     - Release 1.4: hold at the tiles' outputs held by the threshold swap (hsr_release_1_4_run.rst)

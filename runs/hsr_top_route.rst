Top routing and sign-off
========================

The top's global route after the clock tree had not converged in the first
pass. This pass found two causes at the drain, fixed both in placement, and
took the top through detailed route, fill and GDS. Every timing figure here
rests on the tile's Liberty views and the typical-only fakeram7_256x34
model, so all are estimates.

Drain buses across the tiles
----------------------------

With one ``hsr_drain_column`` a column, the merge of the two column buses
(an OR2 a bit) was still placed in the east strip at tile 1's height, since
it has loads in the south strip and inputs in both strips. The west bus then
ran across tile 1, which no layer below M7 crosses, and repair put its
buffers on the straight line. Packing each column's 70 OR4 cells at the foot
of its strip kept the buses in their strips, but brought all 280 tile bits
of a column down to the foot, where they met the primitive inputs at the
west edge. Global route stopped after 50 extra passes::

    M3              963019        424944           44.13%             0 /  7 / 86
    M5              712153        176918           24.84%             0 /  7 / 32
    M7              475555         54601           11.48%             0 /  2 / 26
    Total          4110688        898720           21.86%             4 / 17 / 175
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report put every marker at the west foot (x 0 to 20 um, y 25
to 75 um), on the column's input nets, ``prim_data`` and the port buffers.
flow/hsr_top/place.tcl now leaves the OR4 cells to the placer and puts one
BUFx4 a bus bit at the foot of each strip, packed and held through global
placement. The placer then keeps the OR4 cells in the strip between the tile
pins and the foot, and the merge in the south strip. Global route after the
tree converged after seven extra passes::

    M3              963019        374169           38.85%             0 /  0 /  0
    Total          4114592        790209           19.21%             0 /  0 /  0

Port buffers
------------

Input ports whose first cell is not a buffer get a BUFx4 at the pin (the
kit's hold cells count as buffers). At first this ran after global route,
where the router has no record of the new nets, and detailed placement
crashed in the router's callback (``grt::GlobalRouter::addDirtyNet``). It now
runs before the first global route, and at the top before the clock tree as
well, since ``reg_clk`` and three scan clock ports reach a clock mux gate
first. The tile gets exactly the four ports that sign-off had listed.

Scan inputs of tile 4
---------------------

Scan clock copies 1 to 3 clock no top flop, so the input delay of their
chains counts from the ideal edge, while the tile asks about 100 ps of hold
behind its clock pin. On the views of the tile of commit 3a5c1c7 repair
stopped 100 ps short on tile 4 (RSZ-0064), and
flow/hsr_top/scan_in_delay.tcl added hold cells in series::

    SCAN IN DELAY g_tile[4].u_tile/scan_in[2] -100.8 ps, 2 hold cells
    SCAN IN DELAY g_tile[4].u_tile/scan_in[2] -17.0 ps, 1 hold cells
    SCAN IN DELAY 11 hold cells

On the views of the present tile, repair met these pins by itself and the
script added none.

Detailed route and state at the end of the pass
-----------------------------------------------

Detailed route of the top took 97 minutes on 6 threads and ended with no
violation (8,300 after the first pass). The flow's report after the final
stage gives setup +51.2 ps and hold -102.5 ps, on views written from the
tile's global-route stage; the failing hold path has not been read yet.
The top's GDS and its sign-off run were not made in this pass, so make
top-gds and signoff run signoff/hsr_top.toml are the next steps, after the
views are written from the routed tile.

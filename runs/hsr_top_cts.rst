Top clock tree and global route
===============================

The top was placed against the tile's clock-tree views and taken through
flow/hsr_top/cts.tcl with the routed tile's views (commit 3a5c1c7 with the
later changes named below). Global route after the tree did not converge,
so the top has no routed database, GDS or sign-off run in this pass. Every
figure rests on the tile's Liberty views and the typical-only
fakeram7_256x34 model, so all are estimates.

Delay ahead of the clock mux
----------------------------

The tree builder balanced the tiles against the top's flops with 11 delay
buffers on ``clk`` ahead of ``u_core_clock_mux``. In shift and capture the
scan clocks enter after them, and the top's flops ran 300 ps or more ahead
of the tiles. Hold repair then took 4,893 buffers, most of them on spine and
scan paths into the tiles.

flow/hsr_top/balance_clocks.tcl removes those buffers and puts the delay
after the muxes, where every mode passes through it::

    BALANCE removed 8 delay buffers of the tree builder
    BALANCE tile clk pins at 395.2 ps, tile flops at 669.5 ps
    BALANCE core_clk: 5 buffers, flops at 676.5 ps against 669.5 ps
    BALANCE register_clk: 25 buffers, flops at 676.5 ps against 676.5 ps

Port hold and the south strip
-----------------------------

With the flops 680 ps down the tree, the port paths carry 5% OCV on all of
it, and the ``prim_data`` inputs needed about 80 ps of hold at FF. With
BUFx2 alone that was 2,591 hold buffers on the primitive input registers
and 1,047 more in the south strip, and global route overflowed. With the
kit's hold cells allowed, 49 input buffers were resized instead.

.. list-table::
   :header-rows: 1

   * - run
     - hold buffers
     - setup WNS (ps)
     - hold WNS (ps)
   * - BUFx2 only
     - 3,896
     - -14.5
     - +3.6
   * - hold cells allowed
     - 3
     - +4.2
     - -99.7

The remaining hold miss is on the tiles' ``scan_in`` pins, where the tile's
view asks 120 ps of hold behind its clock pin, and repair stopped with
``RSZ-0064 Unable to repair all hold checks within margin``.

Global route
------------

The placed top routes without overflow (make top-channel, M3 at 36%). After
the clock tree it does not: at the tile's track reserve (0.3, 0.5 on M2) and
at 0.25 on every layer the router was still adding passes after ten. The
congestion report puts the markers over tile 1 (y 200 to 275 um), where no
layer below M7 crosses a tile::

    violation type: Horizontal congestion
        srcs: net:u_drain/_2339_
        comment: capacity:0 usage:1 overflow:1
        bbox = (90.6300, 222.8700) - (91.2000, 223.4400) on Layer -

The first cause was the drain OR, which synthesis built across both tile
columns: an OR4 of the west column in the west strip fed an OR5 in the east
strip at the same height. The OR is now one ``hsr_drain_column`` a column.
After that change the markers remain at the same height, now on repair
buffers between the west strip and the channel (``place8413`` at x = 9 um
driving ``wire9274`` at x = 97 um). Repair places them on the straight line
between driver and load, across the tile. The next pass keeps the column
chains in their strips by script, as the spine repeaters are, and leaves no
row free in the gaps between tile rows.

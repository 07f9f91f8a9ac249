Closure pass: clean rebuild of both levels
==========================================

build/ was emptied (a new scratch folder) and make ran from a fresh clone:
the tile from synthesis to GDS and its sign-off, then the top from its views
to GDS, its sign-off and the project's own checks. Fixes found on the way
were committed and the clone pulled them, so the stages ran at the commits
named below; it is not a run of one commit. A killed top run rewrote the
clock stage's stamp with an edit that was then taken back; the stamp was
restored to its old content and date, so that the unchanged stage did not
run again. Top figures rest on the tile's Liberty views and
the typical-only fakeram7_256x34 model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - stages
     - inputs as of commit
   * - tile 1_synth to 9_final
     - ``479e655`` (and ``96baca2``, whose stages 1 to 3 it kept)
   * - tile 10_eco and GDS
     - ``a271902``
   * - top views to 9_final
     - ``5944a12``
   * - top 10_eco, 11_vt and GDS
     - ``4c9dd2f``

Tile outline and utilization
----------------------------

Cause. Of the 3,724 hold buffers in the tile of commit ``48f06c7``, 2,776
drove an SI pin. The chains were stitched by location before the clock tree,
and 5,318 of their 6,724 hops crossed from one clock leaf to another, so
each such hop carried leaf-to-leaf skew into hold repair. The clock tree
added 236 um2 and the other repair about 110 um2.

Fix. After the tree, flow/common/scan.tcl walks each chain again leaf by
leaf (931 crossings on the old tree, 884 on the new one), with a buffer of
its own on each scan output. The floorplan sizes the core from synthesis
with the measured growth of the tree and functional repair (TILE_GROWTH =
1.056). Hold repair asks 10 ps beyond the uncertainty (see flat hold below).

* The clock tree stage inserted 1,221 hold buffers, where the old tile's
  took 2,893, and global route 301 more.
* The first global route stopped in repair_design (RSZ-3006): the port
  buffer on scan_out, kept from repair, shared the last flop's QN net. The
  buffer of its own fixed it.
* The first tile sign-off failed structure: the old end of chain 2 kept the
  net name ``scan_out[2]``, and the written netlist drove the port twice.
  The ECO stage now renames such a net (one net).

Flat timing
-----------

* Setup. The spine's ``tile_rst`` reached tile 3's ``drain_data`` through
  the drain select, so the tile asked 336.7 ps of setup on ``rst`` and flat
  setup missed by 0.7 ps. The select no longer reads ``rst`` (RTL change,
  commit ``96baca2``), and the drain output clears at the second reset edge.
  Both testbenches, mutants and coverage pass on the new RTL (tile 29 of 30
  mutants caught, the survivor as before; top 30 of 30).
* Hold. The worst flat hold path inside tile 4 read -0.2 ps against +2.0 ps
  for the tile alone. Flat, the last common clock pin is the top's buffer in
  front of the tile, and its stage into the tile's two first clock buffers
  (46.2 and 48.6 ps, against 16.9 and 17.5 ps behind the tile's driving
  cell) carries the 5% derates without pessimism removal: 25.4 ps of
  pessimism was removed flat, 0 ps alone. The difference is real, so the
  tile's hold margin went from 5 to 10 ps.
* The flow and flat sessions read the SDC before the wires. The SDC picks
  each port reference register at read time, so the choice was made on
  unloaded arrivals: the swap session read ``disp_ready`` at +34.9 ps where
  sign-off read +14.4 ps. With the SPEF read first it read +13.6 ps. The
  earlier record blamed the two-corner session, which is not the cause (two
  corners and one gave +22.3 and +22.5 ps on the same wires). The swap margin
  went from 30 to 10 ps.

Top clock
---------

The tree builder balanced the tile pairs with delay buffers ahead of the
muxes for tiles 4 and 5 only, and remove_buffers left those inside the mux
hierarchy. The clock stage now takes every one of them out by odb (43, 4 by
odb) and delays each early pair on its mux's clk input, ahead of the mux so
that the scan copies keep their own arrival. At the clock stage the eight
pins arrived between 402.9 and 410.9 ps (placement estimates, SS). A first
try put the delay after the muxes and balanced the scan inputs too; the
lower pairs' shift clocks then moved 100 ps later, their scan inputs,
timed from the ideal edge, took more hold cells than setup allowed, and
global route's repair stopped on ``scan_in[1]`` (RSZ-3009).

The trunk itself was not shortened. The tiles' own insertion (279.5 ps in
the SS view) and the 250 um between the lower and upper pairs set the top's
flops at about 690 ps, and a trunk of stronger buffers on M7 was judged to
gain under 50 ps of the latter, about 5 ps of OCV. It is open.

The top's stages
----------------

* Grid. pdn.tcl builds the twin M8 straps over the south strip and twin M9
  straps over the die that the previous ECO added by hand (18 and 24 straps a
  net on M8 and M9, against 17 and 24 after that ECO).
* Long wires. Placement splits wires at 100 um (3,202 buffers on 1,013
  nets, +6.6% of the top's cell area).
* ECO stage. On the clean build it still changed cells: useful skew on 21 flops, 56 new or resized cells, the tile reset register one tree level earlier and a buffer of its own for each plane clock, after the first sign-off of the rebuild missed setup on ``tile_rst`` (-11.4 ps), clock slew at a plane's leaf (66.0 ps at TT against 60) and one M2 spacing marker beside tile 4. 11_vt then swapped 18 cells.
  It routes again only when it changes a cell, and it did here.

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - before (commit ``ddedcb3``)
     - after (this run)
   * - tile utilization
     - 65.6% cells, 66.1% with taps (FAIL)
     - 60.6% cells, 61.0% with taps (pass)
   * - tile outline
     - 87.9 x 123.1 um, 10,824 um2
     - 89.964 x 126.090 um, 11,344 um2 (goal 12,400)
   * - die
     - 204.1 x 567.0 um, 115,705 um2
     - 208.170 x 578.880 um, 120,505 um2 (goal 131,000)
   * - tile sign-off
     - PASS, setup +12.0 ps, hold +2.0 ps at FF
     - PASS, setup +23.8 ps, hold +4.5 ps at FF
   * - top sign-off
     - PASS after hand-made ECO
     - PASS, 28 checks; setup +9.3 ps func SS, hold +6.1 ps at FF
   * - flat setup, func SS
     - -0.7 ps
     - -16.4 ps (``tile_rst`` into tile 7's drain ``start``)
   * - flat hold, FF
     - -0.2 ps
     - +3.5 ps at FF (tile alone +4.5 ps); every mode passes
   * - tile pins, func SS
     - tiles 0 and 1 at -112 ps from the top's mean
     - pins within 11.9 ps; flops -30.9 to -41.7 ps from the top's mean at SS (FAIL, 25 ps), -8.3 to +9.6 ps at FF
   * - top skew clk, SS
     - 136.3 ps
     - 81.8 ps

What failed or went unchecked
-----------------------------

* Flat setup at SS misses by 16.4 ps on ``tile_rst`` into tile 7, where the
  top's sign-off, with the tile's view, passes. Open.
* The tiles' flops arrive 30 to 42 ps before the top's at SS: the core's
  delay chain was set to the tiles on placement estimates, and the extracted
  wires moved them apart. Open.
* physical-report in shift mode fails on registers behind clock gates with
  the test enable held, where OpenSTA passes no edge. The shift rows were
  added in this pass and need that exception.
* Flat timing passes in func FF, capture and shift at SS and FF. The worst
  flat hold is +3.5 ps at FF inside tile 3, where the tile alone reads
  +4.5 ps. scan-sim passes at both levels (66 s and 592 s).
* Not finished when this record was written: scan-capture-sim, shift-ir, ir-maps and make handoff on the
  rebuilt databases. The IR maps in runs/ are of the previous databases.
* The first top sign-off of the rebuild, before the ECO fixes above, was
  SIGNOFF FAIL on slack, clocks and routing.

Sculpin-HSR plan
================

Sculpin-HSR resolves visibility for one 16 x 16 screen tile in both eye views
ahead of the shader array. The top (``hsr_top``) takes each primitive once,
derives the view-1 constants and broadcasts the primitive as two beats on a
pipelined spine. Eight copies of one hardened tile (``hsr_tile``) test and
depth-compare 64 pixel-views each. At the end of a screen tile the tiles drain
into four SRAM planes in the top, and the resolver reads the other bank and
sends dispatch entries and depth to the shader array.

Ports, registers, field formats, ordering and reset behaviour are given in
"Sculpin-HSR interfaces" and are not repeated here. Figures marked as planned
come from the estimates before synthesis and are replaced by measured ones,
with the run named, as the flow produces them. Figures that rest on the
fakeram7_256x34 model, which is abstract and has a typical view only, are
marked as estimates.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - level
     - unit
     - job
   * - top
     - ``hsr_prim_in``
     - input register and skid buffer for the 352-bit stream, samples the
       registers at acceptance
   * - top
     - ``hsr_setup``
     - view-1 constants with pipelined multipliers, forms beat 0 and beat 1
   * - top
     - ``hsr_spine``
     - spine register at the foot of the centre channel, drives all eight
       tiles with the beats, the drain start and ``rst``
   * - top
     - ``hsr_ctrl``
     - screen-tile sequencing, primitive credit and ``prim_ready``, drain
       timing on a count, token check
   * - top
     - ``hsr_drain``
     - collects the drain buses, writes the write bank and its coverage bits,
       swaps the banks
   * - top
     - ``hsr_plane`` x 4
     - plane (bank b, view v), word ``{tag, depth}`` at address ``16 * y + x``
   * - top
     - ``hsr_resolver``
     - reads the read bank in quad order, groups by tag, end marker and
       sequence, output FIFOs
   * - top
     - ``hsr_fifo``
     - flop FIFO behind the resolver for the dispatch and depth streams
   * - top
     - ``hsr_regs``
     - register port on ``reg_clk``, register file in the core domain,
       handshake through synchronizers
   * - top
     - ``hsr_sync``, ``hsr_reset_sync``, ``hsr_clock_mux``,
       ``hsr_clock_gate``
     - wrappers for synchronizers, reset synchronizers, test clock selection
       and the clock gate with test enable
   * - tile
     - ``hsr_tile_in``
     - beat registers (beat 0 held for the primitive's passes), row constants
       for each pass, fanout to the evaluators
   * - tile
     - ``hsr_evaluator`` x ``EVALUATORS``
     - three edge tests and 24-bit depth for one pixel-view a pass, held
       depth, tag and coverage, select, compare and rewrite in one cycle
   * - tile
     - ``hsr_tile_drain``
     - drain buffer, drain sequencing by ``tile_id``, completion token

Primitive path
--------------

A primitive is accepted by ``hsr_prim_in``, which samples ``VIEW_OFFSET0``,
``VIEW_OFFSET1``, ``DEPTH_FUNC`` and ``CLEAR_DEPTH`` in the same cycle and
carries them with the primitive. A later register write cannot reach a
primitive already accepted, and ``hsr_regs`` acknowledges a write only once
the core holds the new value.

``hsr_setup`` forms ``d = VIEW_OFFSET1 - VIEW_OFFSET0`` and computes the view-1
constants with pipelined multipliers (three 24 x 12 and one 28 x 12). The
view-0 constants pass through unchanged. Beat 0 carries the gradients once,
with the tag, depth function, clear depth and the first, last and empty
flags. Beat 1 carries the constants of both views. The beat word is 293 bits.

The spine register drives all eight tiles in the same cycle, so every tile
sees a beat at the same time and the top can time the drain by count.
``hsr_tile_in`` holds beat 0 for the passes and forms the row constants
(``C_v + B * row`` and ``Z_v + Zy * row``) for each pass.

Pixel-views are numbered ``n = 32 * view + 16 * row + col``, with ``row`` 0 or
1 inside the tile. Pass ``k`` covers ``n`` from ``k * EVALUATORS`` to
``k * EVALUATORS + EVALUATORS - 1``, and evaluator ``j`` handles ``n = k *
EVALUATORS + j``. With 16 evaluators, evaluator ``j`` is column ``j`` and the
four passes are (view 0, row 0), (view 0, row 1), (view 1, row 0) and (view 1,
row 1). A pixel-view is revisited every ``P = 64 / EVALUATORS`` cycles, so its
select, compare and rewrite finish in one cycle and no forwarding is needed.

Each evaluator holds depth, tag and a coverage bit for its ``P`` pixel-views,
35 bits each. A tile therefore holds 64 x 35 = 2,240 flops of state, and the
drain buffer holds a second copy.

Screen tiles
------------

The first primitive of a screen tile compares against the clear depth that
it carries instead of the held depth, and writes every pixel-view. Where it
passes, the pixel-view takes its depth and tag and a set coverage bit, and
elsewhere the clear depth, tag 0 and a clear coverage bit. This is how the
held registers are cleared, because they have no reset. All 1,024 tag values
are legal, so emptiness is carried only by the coverage bit.

When a primitive with ``last`` set completes, ``hsr_tile_drain`` copies the
held state into the drain buffer in the cycle of its token. ``hsr_ctrl`` then
sends a drain start on the spine, and each tile drives its 32 pixels in turn,
three cycles after the start. The eight drain buses are combined with OR
gates in the side strips. While the buffer drains, the tile already
rasterizes the next screen tile.

``hsr_drain`` writes each pixel into the write bank (the two view planes of
that bank) and its two coverage bits into flops beside the planes (2 banks x
2 views x 256 bits), since the plane word has no spare bit. Once the drain is
complete and the resolver has finished the other bank, the banks swap.

``hsr_resolver`` reads one address of both view planes a cycle in quad order,
which is two pixel-views a cycle. It groups the covered pixel-views of each
quad by tag, sends one dispatch entry per group, and sends the held depth of
every pixel on the depth stream. After the last quad it sends one end marker.
Every entry and marker carries the screen-tile sequence (a count since reset,
modulo 128), so that the shader array can tie entries to a screen tile even
when a screen tile has none.

A screen tile with no primitive is sent by the host as one transfer with
``empty`` and ``last`` both set. It runs through the spine and tiles as an
ordinary first primitive that covers nothing, so it clears every pixel-view,
gives a token and a snapshot, and drains as a cleared screen tile. The tiles
need no special case for it.

Sizing
------

``EVALUATORS`` is set once, at the first synthesis of the tile, to the value
of 8, 16 or 32 that comes nearest 22,000 cells a tile. The plan took 16, with
6,500 flops and 15,000 other cells before synthesis.

The first synthesis with 16 evaluators (run record "Tile placement at 1.125
GHz") gave 42,636 cells, 6,728 of them flops and 74 clock gates. A quick
mapping with Yosys and ABC's default script, outside the flow, gave about
25,900, 21,000 and 37,600 cells for 16, 8 and 32 evaluators, so 8 would come
nearest the estimate. 16 stay, because 8 cannot meet
the targets (below), and the planned size is corrected instead: 43,000 cells a
tile, 6,100 um2 of cells with the flops counted as SDFH. The evaluators'
adders and the per-pass constants in ``hsr_tile_in`` are larger than the
estimate assumed, and no function was cut to reach a size.

Note that only 16 or 32 evaluators meet the throughput goal below. With 8, a
primitive takes 8 cycles, and the workload's 64 primitives need 512 cycles a
screen tile.

Throughput and latency
----------------------

A 3,000-pixel eye buffer is 3,000 / 16 = 187.5 screen tiles wide, and an edge
tile costs a full slot, so a frame is 188 x 188 = 35,344 screen tiles. At
120 Hz and 1.125 GHz that leaves

* 1.125e9 / (35,344 x 120) = 265.25 cycles a screen tile,
* 512 / 265.25 = 1.9303 pixel-views a cycle, which sets the goal at 1,931
  pixel-views per 1,000 cycles.

The workload is 64 back-to-back full-tile primitives a screen tile, each
nearer than the last, with both output streams ready. Its pieces run in
parallel:

* Raster takes 64 x 4 = 256 cycles with 16 evaluators.
* The drain takes 256 cycles at one pixel a cycle, and overlaps the next
  screen tile's raster through the drain buffer.
* The resolver reads the other bank at one pixel a cycle, 256 cycles, and
  the depth stream carries one pixel a cycle.

The drain sets the steady state. A drain starts no earlier than the token
cycle of the last primitive and runs 3 + 256 = 259 cycles, and the next
snapshot's token must come after it, so the next screen tile's last token can
come 259 cycles later at best. The control's own turnaround adds to that. The
aim is 262 cycles a screen tile or fewer, which is 512 / 262 = 1,954
pixel-views per 1,000 cycles, and leaves 3.25 cycles a screen tile against
the goal.

The goal holds for the workload. A screen tile whose quads average more than
four tag groups is limited by the dispatch stream at one entry a cycle, and
``prim_ready`` then stalls.

Token latency is ``P + 7`` cycles from beat 0 registered at the tile to the
token at the tile pin. With beat 0 at the pin in cycle ``T``, the token is at
the pin in cycle ``T + 12`` with 16 evaluators, which is 11 cycles after beat
0 is registered, within the specification's 12. With 8 evaluators it is 15,
within 16. The cycles are one for beat 1, ``P`` passes and six of pipeline
and output register.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is sized from the scan-swapped cell area, planned from 6,500 flops
and 15,000 other cells before synthesis:

* Every flop becomes an SDFHx1 (1.35 x 0.27 um), so the flops take 6,500 x
  0.3645 = 2,370 um2, and the other cells about 1,230 um2. That gives 3,600
  um2 of cells, a mean of 0.167 um2 a cell.
* At 60% utilization the core is 6,000 um2. With height = 1.4 x width, the
  width is sqrt(6,000 / 1.4) = 65.5 um and the height 91.7 um.
* On the placement grid (0.054 um sites, 0.27 um rows) that is 1,213 sites by
  340 rows, 65.5 x 91.8 um.

The first synthesis replaced these figures. The scan-swapped cell area is
6,103 um2, so the core at 60% is 10,172 um2, or 85.3 x 120.4 um at aspect
1.4, and the tile outline with its margin is 87.4 x 122.6 um. The placed tile
is 59.0% full (run record "Tile placement at 1.125 GHz"). The die figures
below still show the planned derivation; the figures as built are in the
section "As built" at the end.

Die
~~~

The tiles stand in two columns of four. Tiles 0 to 3 fill the left column and
tiles 4 to 7 the right, from south to north, so the drain runs in raster
order down the west side first. The right column is placed R0 and the left
column MY, so the west pins of every tile face the centre channel.

* Width: 8 um side strip + 65.5 um tile + 10 um centre channel + 65.5 um
  tile + 8 um side strip = 157 um. With 1.5 um at each side edge for the pin
  rows, the die is 160 um wide.
* Height: four tile rows and three 4 um channels take 4 x 91.8 + 3 x 4 =
  379.2 um. Below them come a 4 um channel and the south strip. The strip is
  set by the planes, which stand upright (8.93 x 42 um) with 2.5 um halos, so
  it is 47 um. The die is 379.2 + 4 + 47 = 430 um tall.

The south strip is 160 x 47 = 7,520 um2. The four planes with their halos and
12 um pin bays take 3,935 um2, which leaves 3,585 um2 for logic. Of the top's
15,000 planned cells, about 2,000 (spine repeaters and drain OR gates) are
placed in the channel and side strips. The other 13,000 at the tile's mean
need about 2,180 um2, or 61% of the free area. Each 100 um2 of cells beyond
the plan adds about 1 um to the strip at 60%, so the die height is the figure
most exposed to the top's first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - contents
   * - south strip, west
     - ``hsr_prim_in``, ``hsr_setup``, the spine register under the foot of
       the centre channel, the primitive pins on the west edge
   * - south strip, centre
     - ``hsr_regs``, ``hsr_ctrl``, clock muxes, reset synchronizers, the pins
       of the south edge
   * - south strip, east
     - the four planes with their pins facing west, ``hsr_drain`` with the
       coverage bits, ``hsr_resolver``, output FIFOs and pins on the east edge
   * - centre channel
     - spine wires and their repeaters, clock trunk
   * - side strips
     - drain OR chains, tokens, scan wires of the upper tiles
   * - row channels
     - scan wires and ``scan_en`` into the tiles' south edges

Channels and tracks
~~~~~~~~~~~~~~~~~~~

The routing pitches are those of the kit's technology LEF. Tiles route on M1
to M6 and the top on M1 to M7, and the channels belong to the top.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (nm)
     - tracks in 10 um
     - tracks in 8 um
     - tracks in 4 um
   * - M2
     - horizontal
     - 36
     -
     -
     - 111
   * - M3
     - vertical
     - 36
     - 277
     - 222
     -
   * - M4
     - horizontal
     - 48
     -
     -
     - 83
   * - M5
     - vertical
     - 48
     - 208
     - 166
     -
   * - M6
     - horizontal
     - 64
     -
     -
     - 62
   * - M7
     - vertical
     - 64
     - 156
     - 125
     -

The 10 um centre channel has 277 + 208 + 156 = 641 vertical tracks. The spine
needs 293 beat wires plus ``beat_valid`` and ``rst``, 295 in all, and runs up
the channel once, so it takes 46% of them. The rest is left for the clock
trunk, the top's M7 straps and access to the repeaters.

Each 8 um side strip has 222 + 166 + 125 = 513 vertical tracks. It carries one
drain OR chain of 71 wires (``drain_data`` and ``drain_valid``), four tokens
and the scan wires of the three upper tiles of its column, about 100 wires or
20%. The 4 um row channels have 256 horizontal tracks and carry only scan.

A tile's west edge holds 299 pins (``clk``, ``rst``, ``tile_id``,
``beat_valid`` and ``beat_data``), which fit in 57 um of the 91.8 um edge at
every fourth M4 track.

Boundary budgets
~~~~~~~~~~~~~~~~

A spine wire runs from the spine register at the foot of the channel to the
pins of the top tile row, about 340 um. It is buffered and given at most 200
ps at SS, within 350 um. The drain chain of the west side runs from tile 3
down the strip (about 340 um) and across the south strip to ``hsr_drain``
(about 110 um). At the spine's rate 450 um of buffered wire is about 260 ps,
and with four OR levels it is budgeted at 450 ps.

Every tile output is driven from a flop. The figures below are planned, at SS,
out of the 862 ps that the 0.8889 ns period leaves after 27 ps of
uncertainty. The SDFHx1 clock-to-output is about 90 ps at SS (RVT, light
load) in the kit's library.

.. list-table::
   :header-rows: 1

   * - tile ports
     - outside the tile (planned)
     - left inside the tile
   * - ``beat_valid``, ``beat_data``, ``rst``
     - 300 ps (spine register 90 ps, wire 200 ps)
     - 562 ps to the beat registers
   * - ``drain_valid``, ``drain_data``, ``token``
     - 500 ps (wire and OR gates 450 ps, setup in the top 50 ps)
     - 362 ps from the output flops

The tile's own constraints take these as its input and output delays, counted
from its clock arrival at its port registers. They are revised whenever the
top's floorplan or spine timing changes.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - modes
     - setup / hold uncertainty
   * - ``clk``
     - 0.8889 ns (1.125 GHz)
     - func
     - 27 ps / 8 ps
   * - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - func
     - 300 ps / 8 ps
   * - ``scan_clk0`` to ``scan_clk3``
     - 2.5 ns (400 MHz)
     - shift, capture
     - 75 ps / 8 ps

In shift the four copies rise at 0, 0.625, 1.25 and 1.875 ns, and in capture
all four rise at 0. ``hsr_clock_mux`` selects by ``test_mode``, which is
static in each mode. There is one mux for each clock domain below, so that
each has its own tree.

.. list-table::
   :header-rows: 1

   * - domain
     - func
     - shift and capture
   * - top core
     - ``clk``
     - ``scan_clk0``
   * - register domain
     - ``reg_clk``
     - ``scan_clk0``
   * - tiles 0 and 1
     - ``clk``
     - ``scan_clk0``
   * - tiles 2 and 3
     - ``clk``
     - ``scan_clk1``
   * - tiles 4 and 5
     - ``clk``
     - ``scan_clk2``
   * - tiles 6 and 7
     - ``clk``
     - ``scan_clk3``

Insertion between levels
~~~~~~~~~~~~~~~~~~~~~~~~

The tile has its own tree, and its timing view gives the insertion delay from
its ``clk`` pin to its flops. The top's tree reaches each tile's ``clk`` pin
early by that delay, so that tile flops and top flops see the same edge and
the spine and drain paths see no skew between the levels. The planes' clock
pins hang on the top's register tree with the drain and resolver flops, not
on a macro tree with the tiles.

The tree builder balances the tiles against the top's flops with delay
buffers ahead of the core clock mux, where only ``clk`` passes. In shift and
capture the scan clocks join after them, and the top's flops would then run
about 300 ps ahead of the tiles. Those buffers are removed and the delay goes
after the core and register clock muxes instead, so that every mode sees
it. The register tree is delayed to the core tree's arrival as well, since
in capture both run on ``scan_clk0`` and the paths between them are timed
(R6).

Output timing
~~~~~~~~~~~~~

Sign-off counts every port budget from the mean clock arrival at the
registers, and holds the registers on port paths to a window around that
mean (5% of the period or 30 ps on this kit). The tree's latency is therefore outside the budget. From the mean
edge, 889 - 27 - 445 = 417 ps remain for the output registers'
clock-to-output and the path to the ``disp`` and ``depth`` pins, and
889 - 27 - 360 = 502 ps for the path from the ``prim`` pins to the input
registers with their setup. The input registers need hold as well, since the
input's minimum delay is zero from the same mean.

The first plan clocked the output registers from an early branch near the
clock mux, on the reading that the latency counted against the 445 ps. That
branch would leave the window, so the port registers stay on the core
tree.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0, held by case analysis
     - ``clk``, ``reg_clk``
   * - shift
     - 1
     - 1, held by case analysis
     - scan clocks, staggered
   * - capture
     - 1
     - timed input with the scan pins' 1.0 ns budget
     - scan clocks, aligned

``scan_en`` is left free in capture so that its path to every scan flop and
clock gate is timed. The flow's repair constraints leave both ``test_mode``
and ``scan_en`` free, so that clock gates pass edges and shift and capture
paths get hold repair with the functional ones.

In shift a functional path from one copy to another would see a 550 ps setup
window. Every flop loads its scan input in shift and no chain crosses copies,
so these paths carry a setup-only false path between different copies in
shift, and are timed in func and capture. The four copies are declared as
related clocks of fixed phase.

Shift to capture
~~~~~~~~~~~~~~~~

The test controller must keep this sequence:

1. All four copies give their last staggered shift edge and then stop.
2. ``scan_en`` falls after copy 3's last edge.
3. The first aligned capture edge comes at least one full 2.5 ns period after
   both copy 3's last edge and the change of ``scan_en``.

If ``scan_en`` fell earlier, a later copy would load functional data in place
of its last scan bit. The full period gives paths between copies the time
that capture timing assumes. The return to shift follows the same rule, with
``scan_en`` rising while the copies are stopped.

Resets
------

Reset lengths and what each reset clears, alone and together, are given in
"Sculpin-HSR interfaces", section Resets. ``rst_n`` and ``reg_rst_n`` each
pass through an ``hsr_reset_sync`` in their own domain and are then used as
synchronous resets. The core reset reaches the tiles through the spine as
``rst``, registered at the same stages as the beats, so a beat sent after the
control leaves reset never reaches a tile that is still in reset.

Only control and valid flags and the coverage bits take a reset. Depth, tag
and the drain buffer have none and are cleared by the first primitive of each
screen tile.

Power
-----

The tile uses the M1 and M2 rails with M5 and M6 straps, and its supply pins
are its M6 straps. The top adds M7 straps that land on the tiles' M6 and its
own, and an M8 and M9 mesh fed from VDD and VSS bumps, each rail on a 50 um
pitch and offset from the other by 25 um in x and y.

The planes draw 4 mW each in 375 um2, about 10.7 W/mm2 (an estimate, from the
abstract plane). Over the south strip the M8 and M9 straps are denser than
the bump pitch, M5 straps run over each plane, and the planes are spread so
that no bump feeds more than two of them.

The static IR limit is 3% per rail at 1.25 x peak power, which is 3 / 1.25 =
2.4% at the workload's power. Because the drops of the two levels add, the
split gives 2.1% to the top and 0.3% to the tile. The planes count at 4 mW each in
both workloads. Shift IR uses the activity of the scan shift simulation,
scaled by 1.25, and is held to the same split.

Scan
----

Each tile has four chains on its own clock copy, stitched by location and
balanced to within 5% of the longest. Planned from 6,500 flops, a chain is
about 1,625 bits, so a load takes about 4.1 us at 400 MHz. The top has four
chains on ``scan_clk0``. The register domain's flops form a chain of their
own, and the core chains are kept no longer than the tiles'.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
     - clock in test modes
   * - ``4t`` to ``4t + 3``
     - tile ``t``, its ``scan_in[0]`` to ``scan_in[3]``
     - ``scan_clk(t / 2)``, rounded down
   * - 32
     - top register domain
     - ``scan_clk0``, through the register domain's mux
   * - 33 to 35
     - top core
     - ``scan_clk0``

The rules for stitching:

* No chain crosses between clock copies, because a copy 625 ps later captures
  in the same cycle and breaks hold at FF.
* No chain ends on a synchronizer's first stage.
* Flops are mapped away from DFFHQx4, which has no scan twin, and swapped for
  SDFH by script. No flop has an asynchronous reset, so every flop is
  scannable.
* Every clock gate's test enable is ``scan_en``.
* The top's ``scan_out`` pins are gated by ``scan_en``, so they are constant
  in func and need no functional budget.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) with 27 ps of uncertainty and 5% OCV,
and hold at SS and FF with 8 ps in all three modes. Synthesis maps with an
empty adder map and without the default ABC script, LVT first, and SLVT stays
at or under 25% of cells. Placed timing with scan flops, clock gates, OCV and
uncertainty must come within 5% of the period (44 ps) before the first full
run. The tile keeps about 6 ps of hold margin, because flat timing reads
hold inside a block a little worse than the block alone.

Paths to watch:

* the beat fanout, up the spine to eight tiles and then to 16 evaluators in
  each,
* the evaluator's select, compare and rewrite of the held depth,
* the multipliers in ``hsr_setup``,
* the plane read into the resolver's tag compare, where the plane's 218 ps
  clock-to-output is typical-only and carries a 10% derate (an estimate),
* core flops into the early-clocked output registers,
* register-domain paths to the core in shift and capture, which run on
  ``scan_clk0`` through separate trees and are checked for hold at FF,
* ``scan_en`` to every scan flop and clock gate in capture.

Verification plan
-----------------

The top and tile testbenches are written from the specification by someone
other than the RTL's author, and check against the Python reference model
(``model/``). A run passes only when every output matches the model.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bench
     - run
     - covers
   * - top
     - workload
     - 64 back-to-back full-tile primitives a screen tile, each nearer, both
       streams ready. Prints ``FIGURE pixel_views_per_kcycle`` over the
       screen tiles after the first two, and gives the activity for power.
   * - top
     - random, two seeds
     - random primitives, depth functions, offsets, empty transfers and
       backpressure on both output streams
   * - top
     - regs
     - reads and writes of every register, unused addresses, writes during
       traffic with sampling at acceptance
   * - top
     - resets
     - each reset alone and together at its minimum length, in mid-traffic,
       from a random start, in each cycle of a register transfer, and an
       access in the first cycle after each reset ends
   * - top
     - edges
     - an empty screen tile between full ones, tag 1023 alone and in front of
       another primitive, a non-zero view-0 offset, the sequence across its
       wrap
   * - tile
     - workload
     - back-to-back full-tile primitives. Prints ``FIGURE
       token_latency_cycles``, the worst case.
   * - tile
     - random, two seeds
     - random beats, tile numbers and drain starts at every legal time
   * - tile
     - fields
     - every beat field at full range
   * - tile
     - reset
     - ``rst`` in mid-traffic, with ``token`` low from the first reset
       cycle, and ``drain_valid`` and ``drain_data`` low from the second (in
       the first, the scheduled pixel exactly or a cleared bus)

The sign-off command covers the rest of function, logic, timing, layout and
decks. The project's own scripts cover what it does not measure:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - script
     - holds
   * - scan shift simulation
     - a pattern through every chain of both levels, and the shift activity
       for IR
   * - four-state reset simulation (Icarus)
     - no control output unknown after reset
   * - flat timing
     - both levels together at SS and FF in all three modes
   * - shift IR
     - drop at 1.25 x shift power within 2.1% (top) and 0.3% (tile)
   * - utilization
     - the placed, scan-swapped tile at 60% and aspect 1.4
   * - skew and insertion delay
     - tile ``clk`` pins early by the tile's insertion delay, and port
       registers on one arrival
   * - scan balance
     - tile chains within 5%, no chain across copies or ending on a
       synchronizer's first stage
   * - SLVT share
     - at most 25% of cells at each level
   * - floorplan rules
     - keep-outs, pin sides, macro orientation, chains and routing layers

The shift-to-capture sequence is simulated on the routed, scan-inserted
netlists of the top and its tiles (make scan-capture-sim). Every chain is
loaded on the staggered copies, ``scan_en`` falls after copy 3's last edge,
one aligned capture edge follows, and the chains are unloaded. Each flop's
unloaded value is compared with what one functional edge of the same netlist
captures from the loaded state. The faulty order, with ``scan_en`` falling
before copy 3's last staggered edge, must fail on tiles 6 and 7 and nowhere
else.

RTL freeze
----------

The RTL was frozen at commit ``3a5c1c7``. Its rtl/ folder and the file lists
in designs/ are what both levels are built from. One change followed, at
commit ``96baca2``: the tile's drain output select no longer reads ``rst``,
because flat timing of the routed top missed setup by 0.7 ps from the spine's
``tile_rst`` through that select (design review, L8). The last changes before the freeze came from layout: the drain OR was
split into one ``hsr_drain_column`` a tile column (design review, L1), and
the edge fields of ``hsr_tile_in`` were rewritten for the four-state reset
simulation and proved equivalent to the previous form.

A later RTL change needs a reason from a report, a review finding or a
failing test. Its commit message names that reason, and the design review
gets a row for it.

As built
--------

The planned figures above are replaced here by measured ones. The top's
come from the release 1.4 run (runs/hsr_release_1_4_run.rst, "Release 1.4:
hold at the tiles' outputs held by the threshold swap"). The tile is unchanged, so its figures are those of
the release run, ``make signoff`` from an empty build folder
(runs/hsr_release_run.rst). The derivations are those that
flow/hsr_tile/floorplan.tcl and flow/hsr_top/floorplan.tcl compute from
synthesis. Top figures rest on the tile's views and the typical-only
fakeram7_256x34 model, so they are estimates.

Tile outline
~~~~~~~~~~~~

* Synthesis gives 42,637 cells, 6,728 of them flops and 74 clock gates.
  Counted with every flop as the SDFH cell that scan makes of it, they take
  6,130.8 um2.
* The tree and functional repair were measured to add 5.6% on an earlier
  tile (TILE_GROWTH = 1.056). At 60% the core is then 6,130.8 x 1.056 / 0.6 =
  10,790 um2. With height = 1.4 x width, the width is sqrt(10,790 / 1.4) =
  87.79 um, or 87.804 um on the 0.054 um site grid.
* With a 1.08 um margin the die is 89.964 um wide. 1.4 times that, less the
  margins, rounded up to 0.27 um rows, gives a core 123.930 um tall and a die
  126.090 um tall: 89.964 x 126.090 um, 11,344 um2, aspect 1.402.
* Routed, the tile holds 46,217 cells with 6,591.5 um2 of cell area: 60.6% of
  the core in cells and 61.0% with taps, against 60% (-3/+5). The cells grew
  7.5% from the floorplan's count, of which the outline allowed 5.6%.

Die
~~~

* Width: a side strip of 8.046 um on each side (8 um on the site grid), two
  tiles of 89.964 um and a centre channel of 9.990 um (10 um, rounded down)
  make a core of 206.010 um; with the 1.08 um margins the die is 208.170 um
  wide.
* Height: the south strip is set by the planes. Each plane is 8.93 x 42 um,
  and 1.08 um below, 2 um of halo on each side and a 12 um band above for the
  spine and control make 59.08 um, 59.13 um on the row grid. The top's own
  cells at synthesis (2,775 um2) at 60% with 30% for scan and repair would
  need less. Four tile rows of 126.090 um, three row channels of 4.05 um and
  the 1.08 um gap at the top edge add 517.59 um, so the core is 576.72 um and
  the die 578.880 um tall.
* The die is 208.170 x 578.880 um, 120,505 um2, against the goal of at most
  131,000 um2. The top's own logic holds 27,806 cells with 4,369 um2 of cell
  area beside 92,249 um2 of tiles and planes.

Clocking
~~~~~~~~

The tile's registers sit 280.4 ps on average behind its ``clk`` pin at SS
(168.1 ps at FF), with a tree of 263.6 to 328.3 ps. The top reaches the
eight tile pins at 387.5 to 403.0 ps at SS, so their registers arrive 15.0
ps before to 0.5 ps after the mean of the top's own registers (682.9 ps),
within the 25 ps window. At FF the pins are reached at 252.7 to 264.9 ps,
and the registers arrive 9.1 ps before to 3.1 ps after the mean (429.9 ps),
also within it. The clock branches of tiles 0 and 1 and of tiles 4 and 5
each carry a delay line (five SLVT BUFx12 and one SLVT BUFx4) that balances
them at SS against the long-wire branches of the upper pairs; the roots of
the top's core and register trees carry delay lines too (16 SLVT BUFx12 on
the core root; 16 SLVT and 10 LVT on the register root). The wire of the
upper branches does not scale between corners, and an SLVT line scales
less than an LVT one, so the balance made at SS holds at FF: with LVT
lines, release 1.2's layout had the upper tiles up to 29.3 ps late at FF.

The top's own registers run from 634.0 to 751.0 ps at SS, and the spread is
partly useful skew. ``reg_clk`` reaches its 79 registers at 686.1 ps on
average, delayed to the core tree's arrival, since both run on
``scan_clk0`` in the test modes (make physical-report).

Power
~~~~~

* Tile: M5 straps at 1.8 um and M6 at 2.7 um. Worst static drop 0.136%
  (VDD) in functional mode at its 16.64 mW, and 0.207% (VSS) at 1.25 times
  the shift power.
* Top: M5 and M6 at 2.7 um (M5 at 1.08 um over each plane), M7 at 5.4 um
  landing on the tiles' M6, M8 and M9 in pairs three to a bump pitch, each
  M8 strap over the south strip and each M9 strap with a twin of its net.
  Worst static drop 1.915% (VDD, at plane ``u_plane_bank1_view1``) in
  functional mode at 175.4 mW, and 2.202% at 1.25 times the shift power.
* The two levels' worst drops add to at most 2.051% in functional mode and
  2.375% in shift, within 2.4% and 3.0%.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_tile``
     - ``hsr_top`` (own logic)
     - block
   * - cells after synthesis
     - 42,637
     - 20,113
     - 361,209
   * - registers
     - 6,728
     - 3,817
     - 57,641
   * - placed cells
     - 46,217
     - 27,806
     - 397,542
   * - cell area
     - 6,591.5 um2
     - 4,369.1 um2
     - 57,101 um2

The block column is eight tiles and the top's own logic. Placed cells count
what sign-off counts in each layout.

Visible pixel-view count
------------------------

``hsr_visible_count`` keeps the visible pixel-view count (Interface, Visible
pixel-view count). It sits in the core domain beside ``hsr_regs`` in the
centre of the south strip, and reads the registered ``disp_valid`` and
``disp_data`` and the port ``disp_ready``. Its 32 count flops are
``disp_ready`` port registers. ``disp_ready`` only selects between a base
(the count, or the written value on a load) and that base plus the entry's
mask population, both built from flops, so that only three gates follow it
ahead of the count flops. In the top's sign-off that path has +85.2 ps of
setup slack at SS (an estimate, like every top figure). ``hsr_regs`` decodes
0x04, and ``hold_data``, ``core_read_data`` and ``reg_rdata`` carry all 32
bits. Its cells are part of the top's own logic in the Sizes table.

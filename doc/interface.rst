Sculpin-HSR interfaces
======================

Sculpin-HSR takes primitives for one 16 x 16 screen tile at a time, tests
them against both eye views and returns, per screen tile, the visible
primitive of every pixel-view as dispatch entries and the resolved depth of
every pixel as a depth stream. This note gives what is seen at the ports of
``hsr_top`` and ``hsr_tile`` and in the registers, fully enough to verify
from. Every data port is synchronous to the clock named in its table. A
transfer on a valid/ready stream takes place in a cycle in which both valid
and ready are high at the rising edge. Once a sender raises valid it holds
valid and data until the transfer takes place, and the unit does the same on
its outputs. The unit raises ``prim_ready`` whether or not ``prim_valid`` is
high, so a sender may wait for it.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to ``clk``
   * - ``prim_valid``, ``prim_ready``
     - in, out
     - 1
     - ``clk``
     - primitive stream handshake
   * - ``prim_data``
     - in
     - 352
     - ``clk``
     - primitive word
   * - ``disp_valid``, ``disp_ready``
     - out, in
     - 1
     - ``clk``
     - dispatch stream handshake
   * - ``disp_data``
     - out
     - 32
     - ``clk``
     - dispatch entry
   * - ``depth_valid``, ``depth_ready``
     - out, in
     - 1
     - ``clk``
     - depth stream handshake
   * - ``depth_data``
     - out
     - 48
     - ``clk``
     - ``{depth of view 1, depth of view 0}`` of one pixel
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register reset, active low, asynchronous to ``reg_clk``
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - ``reg_clk``
     - four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - ``reg_clk``
     - write and read data
   * - ``test_mode``
     - in
     - 1
     -
     - 1 selects the scan clocks, held static in each mode
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1
     -
     - shift and capture clocks
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan clocks
     - scan chains 0 to 31 (tiles), 32 to 35 (top)

``scan_out`` is driven low in the RTL. The scan chains are stitched after
synthesis and ``scan_out`` is then gated by ``scan_en``. Chains ``4t`` to
``4t + 3`` run through tile ``t`` and shift on ``scan_clk<t / 2>`` (rounded
down). Chain 32 holds the register domain's flops, and chains 33 to 35 the
top's core flops, all on ``scan_clk0``. Each flop passes its scan input
inverted, so a chain inverts when its length is odd. Lengths and order are
in the scan chain description that the layout flow writes for each level.

While ``scan_en`` is high the chip holds ``prim_valid`` and ``reg_req`` low,
and the functional outputs are free. The state after a shift is that of the
chains, so both resets are given after a shift before functional operation
resumes.

Primitive word
--------------

Bit 0 is the least significant bit of ``prim_data``. Signed fields are two's
complement. Edge ``i`` (0 to 2) starts at bit ``12 + 84 * i``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 9:0
     - tag
     - unsigned, all 1024 values legal
   * - 10
     - last
     - 1 on the last transfer of a screen tile
   * - 11
     - empty
     - 1 for a null primitive, which covers nothing
   * - 35:12, 119:96, 203:180
     - ``A0``, ``A1``, ``A2``
     - signed 24 bits, edge x gradient
   * - 59:36, 143:120, 227:204
     - ``B0``, ``B1``, ``B2``
     - signed 24 bits, edge y gradient
   * - 95:60, 179:144, 263:228
     - ``C0``, ``C1``, ``C2``
     - signed 36 bits, edge value at pixel (0, 0) of view 0
   * - 291:264
     - ``Zx``
     - signed 28 bits, 8 fraction bits
   * - 319:292
     - ``Zy``
     - signed 28 bits, 8 fraction bits
   * - 351:320
     - ``Z0``
     - unsigned 32 bits, 8 fraction bits, depth at pixel (0, 0) of view 0

A screen tile is the sequence of transfers up to and including one with
``last`` set. A screen tile with no primitive is sent as one transfer with
``empty`` and ``last`` both set, and its output is that of a screen tile in
which nothing is covered. A transfer with ``empty`` set and ``last`` clear is
a primitive that covers nothing. The other fields of an empty transfer are
ignored.

Coverage and depth
------------------

Pixels are numbered ``x`` (column) and ``y`` (row), 0 to 15, from the screen
tile's origin. The view-1 shift is ``d = VIEW_OFFSET1 - VIEW_OFFSET0``, a
signed 12-bit value. The constants of view 1 are

* ``C_i(1) = C_i + A_i * d`` (37 bits) and ``Z0(1) = Z0 + Zx * d`` (40 bits,
  signed),

and view 0 uses ``C_i`` and ``Z0`` as sent. All arithmetic is exact. Pixel
``(x, y)`` of view ``v`` is covered by a primitive whose ``empty`` bit is
clear when ``C_i(v) + A_i * x + B_i * y >= 0`` for all three edges. Its depth
is ``floor((Z0(v) + Zx * x + Zy * y) / 256)``, clamped to the range 0 to
``2^24 - 1``.

Each pixel-view holds a depth, a tag and a coverage bit. A primitive passes
at a pixel-view when it covers it and the depth function of the primitive,
applied as ``func(new depth, held depth)``, is true. The held depth is
compared as an unsigned 24-bit number.

.. list-table::
   :header-rows: 1

   * - code
     - function
     - true when
   * - 0
     - never
     - never
   * - 1
     - less
     - new < held
   * - 2
     - equal
     - new = held
   * - 3
     - less or equal
     - new <= held
   * - 4
     - greater
     - new > held
   * - 5
     - not equal
     - new /= held
   * - 6
     - greater or equal
     - new >= held
   * - 7
     - always
     - always

The first transfer of a screen tile (the first after reset or after a
transfer with ``last`` set) compares against the clear depth instead of the
held depth. Where it passes, the pixel-view takes its depth and tag and a set
coverage bit. Where it does not, the pixel-view takes the clear depth, tag 0
and a clear coverage bit. Every later transfer of the screen tile changes
only the pixel-views where it passes, to its depth and tag with the coverage
bit set.

The depth function and the clear depth apply as sampled with the primitive,
as described under registers.

Dispatch entries
----------------

The screen tile is resolved in quad order. Quad ``q = 8 * qy + qx`` (``qx``,
``qy`` 0 to 7) holds pixels ``x = 2 * qx + dx`` and ``y = 2 * qy + dy``, and
its pixel-view ``(dx, dy, v)`` has mask bit ``4 * v + 2 * dy + dx``. For each
quad in increasing ``q``, the covered pixel-views are grouped by tag, and one
entry is sent per tag, in the order of each group's lowest mask bit. A quad
with nothing covered sends no entry. After the last quad one end marker is
sent, so that every screen tile, empty or not, ends with exactly one marker.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - quad
     - ``q``, 0 in a marker
   * - 13:6
     - mask
     - covered pixel-views of the group, 0 in a marker
   * - 23:14
     - tag
     - tag of the group, 0 in a marker
   * - 24
     - end
     - 1 in the marker, 0 in an entry
   * - 31:25
     - sequence
     - screen-tile count since reset, modulo 128, starting at 0

Depth stream
------------

Each screen tile gives exactly 256 depth transfers, one per pixel in quad
order (``q`` increasing, and within a quad ``2 * dy + dx`` increasing).
``depth_data[23:0]`` is the held depth of view 0 and ``depth_data[47:24]``
that of view 1, whether or not the pixel-view is covered.

The two output streams are independent. Backpressure on one never changes
the content or order of the other, and the unit stalls input acceptance when
either falls far enough behind. The order of transfers between the two
streams is free. Both streams are fed by one read of the planes, one pixel a
cycle. The read stops while six pixels wait for the depth output register,
or while six wait for the quad grouping. The grouping holds three more
pixels and stops while six dispatch entries or end markers wait to be sent
(one in the output register, four in the dispatch buffer and one in the quad
record). A stopped depth stream therefore holds dispatch within 46
transfers. A stopped dispatch stream holds depth once six entries or end
markers wait and the nine pixels after the quad of the last one are read. A
quad with nothing covered sends no entry, so over screen tiles with nothing
covered depth makes up to 1,552 transfers (six screen tiles and 16 pixels)
before it stops, or 1,545 when both streams start empty. A host must not
rely on one stream draining while the other is held.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. The host
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The host then lowers ``reg_req``, the unit lowers
``reg_ack``, and the host may raise ``reg_req`` again in the cycle after it
sees ``reg_ack`` low. The registers live in the core domain, so a read
returns the value that the core holds, and ``reg_ack`` for a write is given
only after the core has taken the new value.

The core takes each transfer in one ``clk`` cycle. A read returns the values
held in that cycle, and a write takes effect at the edge that ends it. From
release 1.1 this cycle is specified, so that a count access can be checked
against the dispatch stream. The port is idle from the second rising edge of
``reg_clk`` after the edge at which ``reg_ack`` falls. A request made on an
idle port is registered by the first rising edge of ``reg_clk`` at which
``reg_req`` is high, and the core takes it in the cycle that ends at the
third rising edge of ``clk`` after that edge. The rule also applies to a
request made after ``rst_n`` rises, and to one registered from the third
rising edge of ``reg_clk`` after ``reg_rst_n`` rises once the core half of
the handshake is idle. This holds for ideal
synchronizers, as in simulation. In silicon the first synchronizer stage can
add a cycle, and a host cannot know the cycle in any case, because the two
clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - meaning
   * - 0x00
     - ``VIEW_OFFSET0``
     - 10:0
     - 0
     - signed horizontal offset of view 0
   * - 0x01
     - ``VIEW_OFFSET1``
     - 10:0
     - 0
     - signed horizontal offset of view 1
   * - 0x02
     - ``DEPTH_FUNC``
     - 2:0
     - 1 (less)
     - depth function code
   * - 0x03
     - ``CLEAR_DEPTH``
     - 23:0
     - 0xFFFFFF
     - depth that each screen tile starts from
   * - 0x04
     - ``VISIBLE_COUNT``
     - 31:0
     - 0
     - covered pixel-views sent on the dispatch stream, added in release 1.1

Unused bits read as 0 and are ignored on write. A read of any other address
returns 0, and a write to one is acknowledged and has no effect.

In release 1.0 no register was wider than 24 bits, so ``reg_rdata[31:24]``
always read 0 and ``reg_wdata[31:24]`` were always ignored. This changed in
release 1.1: ``reg_rdata[31:24]`` carry the top byte of ``VISIBLE_COUNT`` in
a read of 0x04 and read 0 at every other address, and ``reg_wdata[31:24]``
are used by a write to 0x04 and ignored at every other address.

Each primitive samples both offsets, the depth function and the clear depth
in the cycle in which it is accepted at ``prim_valid`` and ``prim_ready``,
and carries them with it. A primitive accepted before ``reg_req`` of a write
rises uses the old value. One accepted after ``reg_ack`` of the write is seen
high uses the new value. For a primitive accepted between these two points
the order is free to a host. In simulation from release 1.1, the new value
applies to primitives accepted after the cycle in which the core takes the
write. A read that overlaps a write from the same port cannot
occur, because the port carries one transfer at a time.

Visible pixel-view count
------------------------

``VISIBLE_COUNT`` was added in release 1.1. It counts the covered
pixel-views that leave on the dispatch stream, so that software can tell how
many pixel-views of a frame were left visible.

* Each dispatch entry transferred with ``end`` clear adds the number of set
  bits in its mask (1 to 8). An end marker adds nothing, and an entry held
  with ``disp_ready`` low adds nothing until it is transferred.
* A write to 0x04 loads all 32 bits of ``reg_wdata``, so a write of 0 clears
  the count.
* Where the core takes a write to 0x04 in the cycle of a transfer, the
  written value replaces the old count and the entry of that cycle adds to
  it.
* A read of 0x04 returns the count held in the cycle in which the core takes
  the read, which does not yet include an entry transferred in that cycle.
* The count wraps modulo 2^32.

For a frame total the host loads 0 before the frame's first primitive, reads
after the frame's last end marker has been transferred, and holds the next
frame's first primitive until that read and the next load of 0 are
acknowledged. A read while entries are being transferred returns
the count of a cycle that the host cannot know. A frame of two 3,000 x 3,000
views is 188 x 188 screen tiles of at most 512 pixel-views, 18,096,128 in
all, so a count loaded with 0 does not wrap within a frame.

Resets
------

Both resets are asynchronous at the ports and are synchronized in their own
domain, after which every control flop takes them as a synchronous reset.
Their clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - core registers to their reset values, primitive input, spine, tiles,
       drain, banks, resolver and output streams, and the core half of the
       register handshake
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register-clock half of the register handshake

The core minimum covers two synchronizer stages, the spine stages that carry
the reset to the tiles, and the tile pipeline whose tokens must be dropped
before the control leaves reset. The register minimum covers two synchronizer
stages and the handshake state behind them. A reset may fall again at any
time after it rises. Each low time keeps its minimum, and what the ports do
between the two is free.

With ``test_mode`` at 1 the core and register domains run on ``scan_clk0``
and tiles ``2k`` and ``2k + 1`` on ``scan_clk<k>``. ``clk`` and ``reg_clk``
are then unused, and every port is timed on ``scan_clk0``. With ``scan_en``
low and the copies aligned, the unit works as in func on ``scan_clk0``, and
every rule that counts ``clk`` or ``reg_clk`` edges, the reset minimums
included, counts ``scan_clk0`` edges. A clock that the mode leaves unused may
run or stop.

The flops of a domain take the reset at every rising edge of its clock from
the third after its reset input falls through the second after it rises. The
outputs show the reset in the sample at the fourth edge after the fall. A
host can offer a transfer in the first cycle after the reset input rises. A
register request can first be registered at the third edge after
``reg_rst_n`` rises, and ``prim_ready`` is first high after the third edge
after ``rst_n`` rises. A ``rst_n`` low for 16 cycles gives 16 cycles of
reset, and 16 cycles of ``rst`` at the tiles.

While the core is in reset ``prim_ready``, ``disp_valid`` and
``depth_valid`` are low, and the unit starts in the first screen tile of a
new sequence, with the next primitive treated as the first of a screen tile
and the dispatch sequence at 0. A core reset releases the sender from
holding ``prim_valid`` and ``prim_data``, and a primitive still offered after
it is the first of a screen tile. While the register domain is in reset
``reg_ack`` is low.

A core reset alone sets the registers to their reset values, and from
release 1.1 it clears ``VISIBLE_COUNT``. The core takes no register transfer
while it is in reset. A transfer in progress that the core has not yet
taken, its request registered before the reset or during it, is taken as the
core leaves reset and acknowledged after that, so a write in it then takes
effect and a read returns the reset values (stated from release 1.1). The
reset keeps the acknowledge of a transfer that the core took before it, so
that handshake completes normally, during the reset or after it. Such a read
returns the values held in the cycle in which the core took it, and such a
write is cleared by the reset. The acknowledge of a write taken just before
the reset crosses to the register clock in up to 3 ``reg_clk`` cycles, so a
write whose ``reg_ack`` is seen high before ``rst_n`` rises, or within 3
``reg_clk`` cycles after, can be cleared by that reset, and the host rewrites
the registers after a core reset.

A register reset alone abandons a transfer in progress without an
acknowledge. Whether its write takes effect is free. It leaves the core
registers as they are, and from release 1.1 the count goes on counting
through it. Once the register domain leaves reset, the next transfer starts
only after the core half of the handshake has returned to idle, and it
completes normally. A ``reg_req`` still high when the register domain leaves
reset starts a new transfer.

Both resets together clear both halves, and the registers take their reset
values, provided that ``rst_n`` rises no earlier than 4 ``clk`` cycles after
``reg_rst_n`` rises. The request held between the domains is cleared by the
register reset, which takes 2 to 3 ``reg_clk`` cycles to act, and the core
must still be in reset when the cleared request reaches it. If ``rst_n``
rises earlier, the pair acts as a core reset followed by a register reset,
and whether a write in progress takes effect is free. Each reset's minimum
applies on its own clock.

Tile ports
----------

``hsr_tile`` is hardened and placed eight times. All its ports are on
``clk``, and every output is driven from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - tile clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the spine
   * - ``tile_id``
     - in
     - 3
     - tile number, tied in the top
   * - ``beat_valid``
     - in
     - 1
     - a beat is present on ``beat_data``
   * - ``beat_data``
     - in
     - 293
     - beat word, and the drain start in bit 0
   * - ``drain_valid``
     - out
     - 1
     - this tile drives ``drain_data``
   * - ``drain_data``
     - out
     - 70
     - ``{cov1, tag1, depth1, cov0, tag0, depth0}`` of one pixel, 0 when
       ``drain_valid`` is low
   * - ``token``
     - out
     - 1
     - one cycle per completed primitive
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, driven low in the RTL and taken from the chain ends after
       stitching, so ``scan_out`` toggles in functional mode and the top
       gates it

Tile ``t`` owns screen rows ``2 * t`` and ``2 * t + 1`` of both views.

Beat words
----------

``beat_data[0]`` is the drain start and is read in every cycle, with or
without ``beat_valid``. ``beat_data[1]`` is 0 for beat 0 and 1 for beat 1.
Bits not listed are 0.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
   * - 25:2, 73:50, 121:98
     - ``A0``, ``A1``, ``A2``
   * - 49:26, 97:74, 145:122
     - ``B0``, ``B1``, ``B2``
   * - 173:146
     - ``Zx``
   * - 201:174
     - ``Zy``
   * - 211:202
     - tag
   * - 214:212
     - depth function
   * - 238:215
     - clear depth
   * - 239
     - first of screen tile
   * - 240
     - last of screen tile
   * - 241
     - empty

.. list-table:: Beat 1
   :header-rows: 1

   * - bits
     - field
   * - 37:2, 73:38, 109:74
     - ``C0``, ``C1``, ``C2`` of view 0 (36 bits each)
   * - 146:110, 183:147, 220:184
     - ``C0``, ``C1``, ``C2`` of view 1 (37 bits each)
   * - 252:221
     - ``Z0`` of view 0 (32 bits, unsigned)
   * - 292:253
     - ``Z0`` of view 1 (40 bits, signed)

A primitive is beat 0 followed by beat 1 in the next cycle. The next beat 0
comes no sooner than ``P`` cycles after the previous one, where ``P = 64 /
EVALUATORS`` is the number of passes (4 with 16 evaluators).

Tile timing
-----------

Cycles are counted at the tile pins. A beat present in cycle ``T`` is
registered at the end of cycle ``T``.

* Token: for a beat 0 present in cycle ``T``, ``token`` is high in cycle
  ``T + 1 + P + 7`` (cycle ``T + 12`` with 16 evaluators). The token comes
  for every primitive, empty ones included.
* Snapshot: the held depth, tag and coverage after a primitive with ``last``
  set are copied into the drain buffer in the cycle in which its token is at
  the pin.
* Drain: a drain start present in cycle ``T`` gives pixel ``c`` (``c = 16 *
  y + x``, 0 to 255) at the pins in cycle ``T + 3 + c``. Tile ``t`` drives
  ``drain_valid`` and its data for ``c`` from ``32 * t`` to ``32 * t + 31``
  and drives 0 otherwise, so that the top combines the eight buses with an
  OR.
* A drain start may be given in the cycle of the snapshot's token or later.
  The next snapshot's token must come after the last cycle of that drain.

From the cycle after ``rst`` is first high until ``rst`` falls, the tile
ignores beats and drain starts and holds ``token`` low. It holds
``drain_valid`` and ``drain_data`` low from the second cycle after ``rst`` is
first high until ``rst`` falls, because ``rst`` is kept out of the drain
output's select (a drain in progress may show one more pixel in the first
cycle). A reset abandons a drain in progress, which does not resume. The top holds
``rst`` for at least 16 cycles. A drain start during a drain, or a second
drain of one snapshot, is not allowed. The depth, tag and drain buffers have no
reset, so the first primitive after reset must carry the first flag and the
top drains only a buffer that a snapshot has filled.

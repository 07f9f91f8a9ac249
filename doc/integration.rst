Sculpin-HSR integration
=======================

``hsr_top`` is delivered to the chip as one hardened block in ASAP7. It holds
eight copies of the hardened tile ``hsr_tile``, four fakeram7_256x34 planes
and the top's own logic, and it runs at 1.125 GHz in functional mode and at
400 MHz in the two scan modes. This note gives what the chip must supply at
the block's pins and what it can expect back, and what whoever places the
tile's abstract inside ``hsr_top`` must keep to. Port function, field formats
and reset behaviour are specified in "Sculpin-HSR interfaces", and the
derivations of the budgets are in "Sculpin-HSR plan".

Every figure below names the run or record that gave it. Figures of the top
rest on the tile's Liberty views and on the typical-only fakeram7_256x34
model, so they are estimates (see "What the views rest on").

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - ``hsr_top``
     - ``hsr_tile``
     - source
   * - outline
     - 208.170 x 578.880 um
     - 89.964 x 126.090 um
     - make physical-report, runs/hsr_release_1_2_run.rst
   * - signal routing
     - M1 to M7
     - M1 to M6
     - signoff/hsr_top.limits.toml, signoff/hsr_tile.limits.toml
   * - supply pins
     - M9 straps under the bumps
     - M6 straps
     - signoff/hsr_top.limits.toml, signoff/hsr_tile.limits.toml
   * - west edge
     - ``prim_*``, beside the south strip
     - ``clk``, ``rst``, ``tile_id``, ``beat_valid``, ``beat_data`` (M4)
     - flow/hsr_top/floorplan.tcl, flow/hsr_tile/config.mk
   * - east edge
     - ``disp_*``, ``depth_*``, beside the south strip
     - ``drain_valid``, ``drain_data``, ``token`` (M4)
     - flow/hsr_top/floorplan.tcl, flow/hsr_tile/config.mk
   * - south edge
     - clocks, resets, ``reg_*``, ``test_mode``, ``scan_*``
     - ``scan_en``, ``scan_in``, ``scan_out`` (M3)
     - flow/hsr_top/floorplan.tcl, flow/hsr_tile/config.mk

The top's pins are on M4 and M6 on the west and east edges and on M5 on the
south edge. M8 and M9 carry the top's supply grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - modes
     - uncertainty setup / hold
     - clocks in the test modes
   * - ``clk``
     - 0.8889 ns
     - func
     - 27 ps / 8 ps
     - unused
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - func
     - 300 ps / 8 ps
     - unused
   * - ``scan_clk0``
     - 2.5 ns, rising at 0
     - shift, capture
     - 75 ps / 8 ps
     - top core, register domain, tiles 0 and 1
   * - ``scan_clk1``
     - 2.5 ns, rising at 0.625 ns in shift, 0 in capture
     - shift, capture
     - 75 ps / 8 ps
     - tiles 2 and 3
   * - ``scan_clk2``
     - 2.5 ns, rising at 1.25 ns in shift, 0 in capture
     - shift, capture
     - 75 ps / 8 ps
     - tiles 4 and 5
   * - ``scan_clk3``
     - 2.5 ns, rising at 1.875 ns in shift, 0 in capture
     - shift, capture
     - 75 ps / 8 ps
     - tiles 6 and 7

The periods and uncertainties are those of signoff/hsr_top.limits.toml.
Each clock is defined at its port with no source latency, and the scan clocks
have a 50% duty cycle (constraints/hsr_top_shift.sdc and
constraints/hsr_top_capture.sdc). ``test_mode`` selects between the
functional and the scan clocks in ``hsr_clock_mux``, one mux for each domain.
A clock that the mode leaves unused may run or stop.
Skew that the chip adds between the four scan copies at the pins is not
modelled beyond the uncertainties above, so it must be covered by the hold
slack in the results table.

Insertion delay
~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's own
registers, not from the clock pin, so the tree's latency lies outside the
budget. The chip's tree must therefore reach the ``clk`` pin of ``hsr_top``
early by about the mean insertion delay below, so that the chip's registers
on the port paths and the block's registers see one edge. The top does the
same for its tiles. Sign-off holds the registers on port paths to a window
around the mean ("Sculpin-HSR plan", section Output timing).

.. list-table::
   :header-rows: 1

   * - clock pin
     - min / mean / max, skew at SS
     - min / mean / max, skew at FF
   * - ``hsr_top`` ``clk`` (3,738 registers)
     - 634.0 / 682.9 / 751.0 ps, 117.1 ps
     - 400.8 / 429.9 / 468.7 ps, 67.9 ps
   * - ``hsr_top`` ``reg_clk`` (79 registers)
     - 682.8 / 686.1 / 690.3 ps, 7.5 ps
     - 429.1 / 431.7 / 435.1 ps, 6.0 ps
   * - ``hsr_top`` ``scan_clk0`` in shift (3,817 registers)
     - 653.9 / 704.0 / 771.0 ps, 117.1 ps
     - 412.2 / 441.9 / 480.1 ps, 67.9 ps
   * - ``hsr_top`` ``scan_clk1`` to ``scan_clk3``
     - no register of the top, only tiles
     - no register of the top, only tiles
   * - ``hsr_tile`` ``clk`` (6,728 registers)
     - 263.6 / 289.8 / 328.3 ps, 64.7 ps
     - 153.1 / 169.5 / 203.1 ps, 50.0 ps

The figures are those of make physical-report in the release 1.4 run
(runs/hsr_release_1_4_run.rst, "Release 1.4: hold at the tiles' outputs held by the threshold swap"), at
the registers' clock pins from the block's clock pin. Skew is max minus min
without derates. The spread of the top's ``clk`` tree is partly on purpose,
since useful skew sets some flops later (21 in that run's ECO stage). The
register tree is delayed to the core tree's arrival, because both run on
``scan_clk0`` in the test modes.

Every tile's registers must lie within 25 ps of the top's mean in func, at
SS and at FF. At SS they lie 15.0 ps before it to 0.5 ps after it, and at
FF 9.1 ps before it to 3.1 ps after it. The delay lines that balance the
tile pairs and the top's roots are SLVT, which scales between the corners
as the wire-heavy branches to the upper tile pairs do.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a reset
synchronizer in its own domain and is then used as a synchronous reset, so
its clock must run during reset. The core reset reaches the tiles through
the spine as ``rst``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clock that must run
   * - ``rst_n``
     - 16 cycles
     - ``clk`` (``scan_clk0`` with ``test_mode`` at 1)
   * - ``reg_rst_n``
     - 4 cycles
     - ``reg_clk`` (``scan_clk0`` with ``test_mode`` at 1)

Each reset may be given alone. When both are given together, ``rst_n`` must
rise no earlier than 4 ``clk`` cycles after ``reg_rst_n`` rises, or the pair
acts as a core reset followed by a register reset. A core reset returns the
registers to their reset values, so the chip's software must write them again
after it. The cycles in which each port is held off, and what happens to a
register transfer that a reset cuts, are in "Sculpin-HSR interfaces", section
Resets.

In func both resets carry a one-period bound to their synchronizer and no
hold check, so the chip needs no timing relation to either clock. In shift
and capture they are timed inputs on ``scan_clk0`` with the scan budget below.

Port timing
-----------

A budget of ``B`` on an input means that the chip's signal must reach the pin
no later than ``B`` after the reference edge that launches it, and must not
change before that edge. On an output it means that the chip's wire and the setup of
its register must fit in ``B``, and its hold need must be met with the output
changing no earlier than the reference edge. The reference edge is the mean
arrival of the port's clock at the top's registers. The figures hold at every
corner, with 5% OCV, and come from the constraints and the limits
(constraints/hsr_top_func.sdc, signoff/hsr_top.limits.toml).

Functional mode
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - clock
     - budget max / min
   * - ``prim_valid``, ``prim_data``
     - in
     - ``clk``
     - 360 ps / 0
   * - ``prim_ready``
     - out
     - ``clk``
     - 360 ps / 0
   * - ``disp_ready``, ``depth_ready``
     - in
     - ``clk``
     - 445 ps / 0
   * - ``disp_valid``, ``disp_data``, ``depth_valid``, ``depth_data``
     - out
     - ``clk``
     - 445 ps / 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 4.5 ns / 0
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 4.5 ns / 0
   * - ``rst_n``, ``reg_rst_n``
     - in
     -
     - asynchronous
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     -
     - held at 0
   * - ``scan_out``
     - out
     -
     - low, gated by ``scan_en``

The chip must hold ``test_mode``, ``scan_en`` and every ``scan_in`` at 0 in
functional mode. The constraints fix them there by case analysis, so
sign-off timed functional mode in that state only.

Shift and capture
~~~~~~~~~~~~~~~~~

In both test modes ``clk`` and ``reg_clk`` are unused and every port takes
the 1.0 ns scan budget, in and out, with a minimum of 0
(constraints/hsr_top_shift.sdc, constraints/hsr_top_capture.sdc).

.. list-table::
   :header-rows: 1

   * - ports
     - shift
     - capture
   * - ``test_mode``
     - 1, held
     - 1, held
   * - ``scan_en``
     - 1, held
     - timed input, 1.0 ns on ``scan_clk0``
   * - functional data ports, ``rst_n``, ``reg_rst_n``
     - 1.0 ns on ``scan_clk0``
     - 1.0 ns on ``scan_clk0``
   * - ``scan_in[c]``, ``scan_out[c]``, ``c`` from 0 to 7 and 32 to 35
     - 1.0 ns on ``scan_clk0``
     - 1.0 ns on ``scan_clk0``
   * - ``scan_in[c]``, ``scan_out[c]``, ``c`` from 8 to 31
     - 1.0 ns on ``scan_clk<c / 8>``
     - 1.0 ns on ``scan_clk<c / 8>``

Copies 1 to 3 clock no register of the top itself, so the budgets of chains 8
to 31 count from the edge at their own scan clock pin
(runs/hsr_top_route.rst). ``scan_en`` is timed in capture so that its path to
every scan flop and clock gate is checked. Its gate on ``scan_out`` is not
timed there, because ``scan_out`` is held low while ``scan_en`` is low and
the tester strobes it only in shift.

In shift the paths between different copies carry a one-period bound in
place of their setup check, and keep their hold check. They carry no data in
shift and are timed in capture.

Scan
----

The block has 36 chains, and no chain crosses between clock copies.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
     - shift clock
   * - ``4t`` to ``4t + 3``
     - tile ``t``, its chains 0 to 3
     - ``scan_clk<t / 2>``, rounded down
   * - 32
     - top register domain
     - ``scan_clk0``
   * - 33 to 35
     - top core
     - ``scan_clk0``

Tiles ``2k`` and ``2k + 1`` shift on ``scan_clk<k>`` and the top's own chains
on ``scan_clk0``, so the shift current is spread over four edges a period.
Each tile chain holds 1,682 flops, and the top's own chains hold 79
(chain 32, register domain) and 1,246 each (chains 33 to 35), so a load or
unload takes 1,682 shift cycles (runs/hsr_release_1_2_run.rst). Each flop
passes its scan input inverted. The scan chain description of each level
gives every chain's flops in order, its length, clock and inversion.

A pattern runs as follows:

1. Set ``test_mode`` to 1 and ``scan_en`` to 1, and run the four copies
   staggered by 625 ps to load every chain.
2. Stop all four copies after their last staggered edge.
3. Lower ``scan_en``, after the last edge of ``scan_clk3``.
4. Give the first aligned capture edge on all four copies at least one full
   2.5 ns period after both the last edge of ``scan_clk3`` and the fall of
   ``scan_en``.
5. Stop the copies after the capture edge, raise ``scan_en`` while they are
   stopped, and resume the staggered shift under the same rule of one full
   period.

If ``scan_en`` fell before the last shift edge of a later copy, that copy
would load functional data in place of its last scan bit. The full period
before the capture edge gives the paths between copies the time that capture
timing assumes ("Sculpin-HSR design review", finding S4).

Power
-----

Bumps and grid
~~~~~~~~~~~~~~

VDD bumps stand at (12.5 + 50i, 12.5 + 50j) um and VSS bumps at (37.5 + 50i,
37.5 + 50j) um from the die origin, each rail on a 50 um pitch and offset by
25 um from the other (flow/hsr_top/pdn.tcl). The top's M9 straps run under
them, and sign-off feeds each rail at three points along the strap under
each 16 um pad (signoff/hsr_top.toml, written by scripts/bump_sources.py).
The chip's bump map must put its VDD and VSS bumps on these points, or the
top's IR must be run again.

.. list-table::
   :header-rows: 1

   * - layer
     - ``hsr_top``
     - ``hsr_tile``
   * - M1, M2
     - cell rails
     - cell rails
   * - M5
     - straps at 2.7 um, and at 1.08 um over each plane
     - straps at 1.8 um
   * - M6
     - straps at 2.7 um
     - straps at 2.7 um, the tile's supply pins
   * - M7
     - straps at 5.4 um, landing on the tiles' M6
     -
   * - M8
     - three pairs a bump pitch over the south strip, one pair a bump row
       above it
     -
   * - M9
     - three pairs a bump pitch over the whole die
     -

The pitches are those of flow/hsr_top/pdn.tcl and flow/hsr_tile/pdn.tcl.
pdn.tcl gives every M8 strap over the south strip and every M9 strap a twin of
the same net, because the planes draw about ten times the logic's current
density there.

IR budget
~~~~~~~~~

The limit is 3% of the supply on each rail at 1.25 times peak power. The
drops of the two levels add, so the limit is split between them. The
functional share is checked at the workload's own power, where 3% at 1.25
times becomes 2.4%. The shift share is checked at 1.25 times the power of the
scan shift simulation's activity. The planes count at 4 mW each in both.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - ``hsr_top``
     - ``hsr_tile``
     - total
     - source
   * - functional
     - 1 x workload
     - 2.1%
     - 0.3%
     - 2.4%
     - signoff/hsr_top.limits.toml, signoff/hsr_tile.limits.toml
   * - shift
     - 1.25 x shift
     - 2.625%
     - 0.375%
     - 3.0%
     - scripts/shift_ir.tcl

The tile's share is measured with the tile fed at its M6 pins, and the top's
with the tile drawing its own run's power.

Results at hand-off
-------------------

The top's figures below are those of the release 1.4 run, ``make
own-checks`` at commit ``10c2959`` (runs/hsr_release_1_4_run.rst), and the
tile's those of release 1.2's ``make signoff`` (runs/hsr_release_1_2_run.rst),
since the tile has not changed. The tile gives SIGNOFF PASS with 27 checks
and the top SIGNOFF PASS with 29. reset-sim, scan-sim, scan-capture-sim,
physical-report (the tile clock window included, section Insertion delay),
shift-ir, ir-maps and flat-timing pass.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_top`` (estimate)
     - ``hsr_tile``
     - source
   * - setup, func SS / TT / FF
     - +10.9 / +149.2 / +190.6 ps
     - +23.8 / +210.7 / +245.4 ps
     - sign-off slack
   * - setup, capture SS / shift SS
     - +71.7 / +74.6 ps
     - +399.9 / +911.6 ps
     - sign-off slack
   * - hold, FF / SS / TT, every mode
     - +6.8 / +28.6 / +15.9 ps
     - +4.5 / +21.4 / +12.7 ps
     - sign-off slack
   * - flat timing, worst setup SS / hold FF
     - +8.4 ps (func) / +3.2 ps (func and capture, inside tile 4); from
       tile outputs into the top +6.4 ps (capture; +14.1 ps on the views)
     -
     - make flat-timing
   * - tile clock window (25 ps), func
     - -15.0 to +0.5 ps at SS, -9.1 to +3.1 ps at FF (section Insertion delay)
     -
     - make physical-report
   * - SLVT share (at most 25%)
     - 22.31%
     - 21.65%
     - make physical-report
   * - static IR, functional, VDD / VSS
     - 1.915% / 1.439%
     - 0.136% / 0.134%
     - sign-off ir, make ir-maps
   * - static IR, shift at 1.25 x, VDD / VSS
     - 2.202% / 2.123%
     - 0.173% / 0.207%
     - make shift-ir
   * - power, workload at TT
     - 175.4 mW
     - 16.64 mW
     - sign-off power
   * - scan shift simulation
     - 36 chains pass
     - 4 chains pass
     - make scan-sim
   * - shift to capture (S4)
     - good sequence 0 mismatches; faulty sequence fails on tiles 6 and 7
     -
     - make scan-capture-sim

Each setup figure is the worse of the register paths and the output paths
of that mode and corner. The top's power counts each tile at its own run's
power and each plane at 4 mW. Adding the two levels' worst drops rail by
rail gives at most 2.051% in functional mode (VDD) and 2.375% in shift (VDD,
and 2.330% on VSS), within 2.4% and 3.0%.
The two worst nodes need not lie at the same place, so the true sums are no
larger.

The tile inside the top
-----------------------

The top places the tile from three views, listed as the macro ``hsr_tile``
in signoff/hsr_top.toml: the abstract LEF and the SS, TT and FF Liberty
views written by flow/hsr_top/tile_views.tcl from the routed tile and its
SPEF, and the tile's own GDS. The views are written one corner a session,
because with several corners loaded the fast view takes the slow
clock-to-output. They are read with the tile's func constraints, less their
driving cells and case analysis, so ``scan_en`` keeps its arcs for the test
modes.

write_timing_model leaves out the constraints' 5% derates and takes no slew
at the ports. scripts/view_checks.tcl therefore measures every setup and
hold check again in the tile's own session, with the derates and with 45 ps
at ``clk`` and 30 ps at the inputs (the slews of the routed top), and writes
those values into the view. The same script first measures the checks
without derates and slews and stops unless they equal the written ones
within 0.5 ps. The clock-to-output arcs are moved by what the 45 ps clock
slew adds to the tile's tree (12.4 ps at SS, 7.7 ps at FF); the top applies
its own derates to them. Whoever places the tile must keep to the following.

* The tiles stand in two columns of four. Tiles 0 to 3 fill the left column
  and tiles 4 to 7 the right, from south to north. The right column is placed
  R0 and the left column MY, so every tile's west pins face the centre
  channel.
* ``tile_id`` is tied to the tile's number with tie cells. The drain order
  and the scan chain description both read the number from these ties.
* The top's tree must reach each tile's ``clk`` pin early by the tile's
  insertion delay: the mean late arrival at its registers, with derates and
  the 45 ps clock slew (280.4 ps at SS, 209.3 ps at TT, 168.1 ps at FF). It
  is written beside the views (``hsr_tile_<corner>.insertion``). The view's
  clock tree paths have no derates and give the earliest and latest
  register.
  The tile's flops then share the edge of the top's flops, and the spine and
  drain paths see no skew between the levels.
* ``rst`` is a synchronous, active-high reset from the spine, registered at
  the same stages as the beats, and held for at least 16 cycles.
* ``scan_out`` of a tile toggles in functional mode, so the top gates it with
  ``scan_en`` before its own pins.
* The top's M7 straps land on the tile's M6 straps, and no top wire below M7
  crosses a tile.

The tile's port budgets are derived from the top's floorplan and count from
the tile's mean register arrival, with a minimum of 0 in every mode
(constraints/hsr_tile_func.sdc, signoff/hsr_tile.toml). Every tile output is
driven from a flop.

.. list-table::
   :header-rows: 1

   * - tile ports
     - dir
     - budget max
     - what the top must meet
   * - ``beat_valid``, ``beat_data``, ``rst``, ``tile_id``
     - in
     - 300 ps
     - spine register clock-to-output and the channel wire together
   * - ``drain_valid``, ``drain_data``, ``token``
     - out
     - 500 ps
     - side strip, OR chain and the setup of the register in ``hsr_drain``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1.2 ns
     - the top's 1.0 ns scan budget and up to 200 ps of wire to the upper
       tile rows

The top's sign-off times the tile by its Liberty view, so its slack leaves
out paths inside the tile, which the tile's own run covers. make flat-timing
times both netlists together with each level's SPEF, and its misses are
listed below.

Hand-off views
--------------

make handoff writes the views of each level into build/handoff/<level>/,
from the database that the level's sign-off run read, with a manifest.json
that gives each file's size, checksum, source stage and commit, and what the
file rests on.

.. list-table::
   :header-rows: 1

   * - files
     - content
   * - ``<level>.gds``
     - layout, the top with the tile's GDS merged in
   * - ``<level>.lef``
     - abstract
   * - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - Liberty timing views, one corner a session
   * - ``<level>.v``
     - logical netlist, without physical-only cells
   * - ``<level>_lvs.v``
     - netlist with every cell and the supply pins
   * - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - parasitics of the sign-off extraction
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``, ``<level>_capture.sdc``
     - constraints of each mode, as signed off
   * - ``<level>_scan_chains.txt``
     - scan chain description
   * - ``manifest.json``
     - list of the files above

The Liberty views are written from the func constraints with ``test_mode`` at
0, so they stand for the functional clocks. The test modes are timed on the
netlist with the SPEF and the constraints of the mode. The SDC files source
/opt/signoff/sdc.tcl for ``at_mean_arrival``, which sets each budget's
reference at the mean register arrival. A chip flow without that file must
give the same reference in its own way.

What the views rest on
----------------------

* fakeram7_256x34 has a typical view only, at 0.7 V and 25 C in its Liberty.
  The constraints use it at every corner with a 10% derate in place of the
  usual 5%, and its power is counted at 4 mW a plane. Every timing, power and
  IR figure of the top is therefore an estimate.
* The kit has an abstract LEF for the plane and no layout, so the top's GDS
  holds the plane as an empty cell, which the chip must replace with the
  memory's own layout.
* The top's timing rests on the tile's Liberty views, written from the
  signed-off tile, with derated checks and the routed top's pin slews as
  described above.
* In the hand-off folder, the tile's Liberty views carry derated checks at
  zero slew. The top's views keep write_timing_model's checks, which leave
  out the 5% derates inside the top, so a chip flow must add that margin at
  the top's ports.
* ASAP7 has one set of extraction rules, so the SPEF of the three corners
  come from the same RC model.

Known limits
------------

* Flat timing reads setup across the tiles' edges worse than the top does
  on the tile's views. The worst flat path at SS, from tile 3's drain into
  ``u_drain`` in func, has 2.5 ps less than the top on the views (+8.4
  against +10.9 ps), and capture at SS reads +65.0 ps on ``scan_en`` into
  tile 3 where the view gives +71.7 ps. The view's ``scan_en`` check assumes a 30 ps transition at the
  pin, and the top's tree gives more (42.5 ps in runs/hsr_views.rst). A chip
  flow on the views should keep that margin into the tiles.
* The tile's views read hold from a tile output about 10 ps more than the
  tile gives at FF. write_timing_model writes one clock-to-output arc an
  output, from the tile's latest path, and the view adds what a 45 ps
  ``clk`` slew adds to the tile's tree, where the routed top gives the pin
  about 9 ps at FF; after the top's early derate, tile 5's ``drain_data[28]``
  reads 199.9 ps, where the tile alone reaches it at 189.0 ps at the
  earliest. On release 1.3's layout flat timing read 7.8 ps less hold than
  the views on that path (-1.4 against +6.4 ps). The top's threshold swap
  holds paths launched at a tile output to 12 ps at FF
  (flow/hsr_top/vt_swap.tcl), and make flat-timing checks the result. A
  chip flow on the views should keep such a margin at the tiles' outputs.
* The top's registers sit about 683 ps down its ``clk`` tree at SS, and each
  port path carries 5% OCV on that latency. The trunk was not shortened.
* The shift-to-capture sequence passes in simulation on the netlists of the
  release 1.4 run. The faulty order fails on tiles 6 and 7 and on 2 of the
  71 core flops fed from ``scan_clk3`` flops, and nowhere else.
* No sequence is specified for changing ``test_mode``. It is held static in
  each mode and is never timed.
* Figures above that name records of earlier passes are of those
  databases. runs/hsr_release_1_4_run.rst gives those of the current
  layout, with the tile's unchanged from runs/hsr_release_run.rst.

Sculpin-HSR design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each hunted one kind of fault: ordinary operation,
limits and mode changes, or budgets. All thirteen findings were rated serious,
and the plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 14 24 7 26 25

   * -
     - finding
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - The beat could not hold its fields.
     - The gradients, one view's constants and the tag already fill the
       352-bit primitive. With the depth function, flags and drain command
       added, each 320-bit beat needed about 355 bits.
     - serious
     - The gradients are sent once. Beat 0 carries them with the tag, depth
       function, clear depth and flags and is held in the tile. Beat 1
       carries the constants of both views. The beat word is 293 bits.
     - Elaboration assertion on the packed beat width. Tile bench, fields
       run.
   * - R2
     - The throughput target left out the partial screen tiles at the frame
       edge.
     - 3,000 pixels are 187.5 screen tiles, so a frame has 188 x 188 slots.
       At 266 cycles a screen tile the frame rate is 119.66 Hz, yet a goal of
       1,920 pixel-views per 1,000 cycles still passed.
     - serious
     - 265 cycles a screen tile, and a goal of 1,931 pixel-views per 1,000
       cycles.
     - Top bench, workload run, ``bench_pixel_views_per_kcycle`` in the
       sign-off goals.
   * - R3
     - Reserving tag 1023 to mark an empty pixel-view drops a legal
       primitive.
     - A nearest primitive with tag 1023 wins every pixel-view. No entry is
       sent for it, and the primitive it hides is lost as well.
     - serious
     - A coverage bit for each pixel-view in the tile and the drain buffer,
       a 70-bit drain word, and 2 x 2 x 256 coverage flops beside the
       planes. All 1,024 tags are legal.
     - Top bench, edges run (tag 1023 alone and in front of another
       primitive).
   * - R4
     - The view offset was applied to view 0 as well.
     - Offsets +4 and -4 with ``A = 1`` and ``C = -6``: view 0 covered
       ``x >= 2`` instead of ``x >= 6``.
     - serious
     - View-0 constants pass through unchanged. View 1 takes ``C + A *
       (VIEW_OFFSET1 - VIEW_OFFSET0)``.
     - Top bench, edges run (non-zero view-0 offset).
   * - R5
     - The power workload was not the peak.
     - With 60 primitives a screen tile the tiles idled 7 to 10% of cycles,
       so the 1.25 x IR margin was really about 1.13 x.
     - serious
     - A workload of 64 primitives a screen tile, whose raster time equals
       the drain, keeps the tiles at least 96% busy. One run gives both the
       throughput and the power.
     - Top and tile benches, workload runs. The tile busy share is given in
       the run record.
   * - R6
     - Register-to-core paths fail hold in the test modes.
     - Both domains run on ``scan_clk0`` through separate muxes and trees.
       About 200 ps of skew gives about -180 ps of hold at FF on some 42
       endpoints, which a flow that repairs func only never sees.
     - serious
     - The flow's repair constraints leave ``test_mode`` and ``scan_en``
       free. The register domain's flops are kept on a chain of their own.
     - Sign-off slack check, hold at FF in shift and capture from
       ``hsr_regs`` to the core.
   * - R7
     - ``scan_en`` was held by case analysis in every mode.
     - Its fanout to every scan flop and clock gate was never timed, and
       gated registers got no clock edge in the flow's shift timing.
     - serious
     - ``scan_en`` is a timed input in capture with the 1.0 ns budget, held
       only in func and shift, and left free in the flow.
     - Sign-off slack check in capture at SS, and its constrained check.
   * - R8
     - An empty screen tile drained the previous one.
     - Screen tile s, then s + 1 with no primitive. Nothing cleared the held
       registers, so s was dispatched twice.
     - serious
     - An empty screen tile is one transfer with ``empty`` and ``last`` set.
       It runs as a first primitive that covers nothing, so every
       pixel-view is cleared before its drain.
     - Top bench, edges run (full, empty, full) and resets run (from a
       random start).
   * - R9
     - Shift gave functional paths between copies 550 ps.
     - SDFH's D arcs have no condition, so drain paths from copy 3 to copy 0
       (about 500 ps) were timed against 625 ps less 75 ps. The copies also
       looked unrelated to the crossings check.
     - serious
     - A setup-only false path between different copies in shift, with its
       reason. The copies are declared as related clocks.
     - Sign-off slack check in shift at SS and crossings check. Scan balance
       script (no chain across copies).
   * - R10
     - The centre channel carried the spine twice.
     - A spine stage between rows 1 and 2 fed rows 0 and 1 back down, which
       is 644 wires in the 641 vertical tracks of a 10 um channel.
     - serious
     - One spine register at the foot of the channel drives all eight tiles.
       Its 295 wires run up once, about 350 um, buffered, at most 200 ps at
       SS.
     - Top global route with the spine placed, no overflow in the channel.
       Sign-off routing check.
   * - R11
     - Nothing owned the tile boundary.
     - The tile had no port delays, so the early run and CI failed on
       unconstrained paths. A tile clocked about 85 ps after the top's flops
       missed hold on about 2,576 spine endpoints.
     - serious
     - The tile's port budgets are derived from the top's floorplan and set
       in the tile's own constraints. The top's tree reaches each tile's clock
       pin early by the tile's insertion delay.
     - ``signoff run --early`` on ``hsr_tile``. Flat timing script at FF in
       all three modes. Insertion delay script.
   * - R12
     - The plane row broke the top's IR share.
     - Each plane draws 4 mW in 375 um2 (10.7 W/mm2). Two planes on one bump
       read about 3.3% at 1 x against a 1.9% share.
     - serious
     - Dense M8 and M9 over the south strip, M5 straps over the planes, and
       the planes spread across the bumps. The split was set again to 2.1%
       for the top and 0.3% for the tile.
     - Sign-off IR check on the top with the bumps as sources, read at the
       plane pins. Shift IR script.
   * - R13
     - The tile area left out the scan swap.
     - Swapping 6,400 flops to SDFHx1 adds 467 um2, so a 61 x 85 um tile
       would be 69% full before taps and the clock tree.
     - serious
     - The tile is sized from the scan-swapped area, 65.5 x 91.8 um, and the
       die is about 160 x 430 um.
     - Utilization and floorplan rules scripts on the placed, scan-swapped
       tile.

Second review
-------------

A second review of the plan found five more cases. The status column gives
where each stands now.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 22 16 16

   * -
     - finding
     - failing case
     - fix
     - status
     - covered by
   * - S1
     - Nothing at the ports marked an empty screen tile.
     - Screen tile 11 has no primitive, and the host has no way to send it.
       Screen tile 12's primitives are then resolved in its place.
     - ``last`` and ``empty`` flags in the primitive word. An empty screen
       tile is one transfer with both set.
     - Fixed in the specification and the RTL. The edges run passes.
     - Top bench, edges run (an empty screen tile between full ones).
   * - S2
     - Dispatch entries could not be tied to a screen tile.
     - An entry for quad 5 followed by one for quad 9 reads the same whether
       they are two screen tiles with one quad each, or one screen tile with
       both quads followed by an empty one.
     - One end marker per screen tile, and a sequence field in every entry
       and marker.
     - Fixed in the specification and the RTL. The edges run passes.
     - Top bench, edges run.
   * - S3
     - The clock latency of the top's output registers uses up the 445 ps
       output budget once both levels have clock trees.
     - From the ``clk`` port edge only 417 ps remain for latency,
       clock-to-output and the path to the pin, and a full core tree takes
       most of that.
     - The dispatch and depth output registers are clocked from an early
       branch near the clock mux.
     - Withdrawn. Sign-off counts port budgets from the registers' mean
       clock arrival, so the latency is outside the 445 ps, and an early
       branch would put the output registers outside the port skew window.
       The plan's output timing section now says so.
     - Sign-off port budgets and clocks check at SS after the tree.
   * - S4
     - The change from staggered shift to aligned capture was neither
       constrained nor specified.
     - If ``scan_en`` falls before copy 3's last shift edge, that copy loads
       functional data in place of its last scan bit. A capture edge less
       than a period after that edge shortens the paths between copies.
     - The sequence in the plan: all copies stop after the last staggered
       edge, ``scan_en`` then changes, and the first aligned capture edge
       comes at least one full period after both.
     - Rule in the plan. Simulation on the scan-inserted netlist planned,
       not yet run.
     - Shift-to-capture simulation on the scan-inserted netlist.
   * - S5
     - A register write could change a primitive accepted before it.
     - A primitive waiting in the input or setup stages reaches
       ``hsr_setup`` after a ``DEPTH_FUNC`` write lands, and is resolved with
       the new function.
     - Offsets, depth function and clear depth are sampled at acceptance and
       carried with the primitive. A write is acknowledged only after the
       core has taken it.
     - Fixed in the specification and the RTL. The regs run passes.
     - Top bench, regs run.

Found in verification
---------------------

The top testbench's resets run found two faults in the specification, which
were settled there and in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * -
     - failing case
     - fix
     - covered by
   * - V1
     - Both resets asserted at their minimum lengths, with a write in
       flight. ``rst_n`` rises about 26 ns before the register reset has
       cleared the request between the domains, so the core completes the
       write and the register does not read its reset value.
     - The specification now requires ``rst_n`` to rise no earlier than 4
       ``clk`` cycles after ``reg_rst_n``. Earlier, the pair acts as a core
       reset followed by a register reset.
     - Top bench, resets run (both resets together, random start).
   * - V2
     - A write taken by the core just before a core reset is cleared by it,
       but its acknowledge crosses to ``reg_clk`` afterwards, so the host
       sees it after ``rst_n`` rises.
     - The specification gives the window: an acknowledge seen within 3
       ``reg_clk`` cycles after ``rst_n`` rises can belong to a cleared
       write.
     - Top bench, resets run (core reset at every offset of a transfer).

Found in layout
---------------

The passes through clock tree and routing found these faults in the plan
and in the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 36

   * -
     - failing case
     - fix
     - covered by
   * - L1
     - The drain OR of all eight tiles was synthesized as one tree, so an
       OR4 of the west column in the west strip fed an OR5 in the east strip
       at the same height. Nothing below M7 crosses a tile, and 80 nets
       overflowed global route over tile 1.
     - One ``hsr_drain_column`` a column, kept as its own module, so that
       the two chains meet only at the drain register in the south strip.
     - Top global route after the tree, with L4.
   * - L2
     - The tree builder's delay buffers sit ahead of the core clock mux, on
       ``clk`` only. In shift and capture the top's flops ran about 300 ps
       ahead of the tiles, and 4,893 hold buffers followed.
     - flow/hsr_top/balance_clocks.tcl moves the delay after the core and
       register muxes, and delays the register tree to the core tree's
       arrival (R6).
     - Top clock tree stage, BALANCE lines (tiles 687.1 ps, core 688.3 ps,
       register 679.1 ps at SS in the release 1.3 run, tiles 690.3 ps,
       core 684.4 ps). make flat-timing.
   * - L3
     - The top's flops sit about 680 ps down the tree to meet the tiles, and
       the port paths carry 5% OCV on all of it, without pessimism removal.
       The ``prim_data`` inputs then need about 80 ps of hold at FF, which
       took seven BUFx2 an input and filled the south strip.
     - The kit's hold cells (HB1 to HB4) are allowed in the top's repair.
       The tree's latency itself is not reduced yet.
     - Top clock tree stage: 2,591 hold buffers on ``prim_data`` before, 49
       resized cells after.
   * - L4
     - With the columns apart, the merge of the two column buses was still
       placed in the east strip at tile 1's height, and repair put the west
       bus's buffers on the straight line across tile 1. Packing each
       column's ORs at its strip's foot instead brought all 280 tile bits
       down the strip and overflowed the foot (175 overflow).
     - flow/hsr_top/place.tcl puts one repeater a bus bit at the foot of
       each side strip before global placement, so the bus runs down its
       strip and the merge falls in the south strip.
     - Top global route after the tree: no overflow.
   * - L5
     - Timing repair removed the input buffer of four tile ports
       (``beat_data[0]``, ``beat_data[1]``, ``beat_valid``, ``rst``), which
       sign-off's electrical check wants at every port that switches.
     - Port buffers go in before global route and are kept from repair
       (flow/common/port_buffers.tcl).
     - Tile sign-off, electrical.
   * - L6
     - Tile chains on scan clock copies that clock no top flop take their
       input delay from the ideal edge. The tile asks about 100 ps of hold
       behind its clock pin, so the scan inputs of tile 4 missed hold by up
       to 100 ps at FF, and repair stopped with RSZ-0064.
     - flow/hsr_top/scan_in_delay.tcl puts hold cells in series before each
       such pin until it clears the 5 ps margin.
     - Top clock tree stage (SCAN IN DELAY lines), top sign-off hold.
   * - L7
     - The kit's grid (M5 and M6 straps at 5.4 um) left the tile at 0.312%
       VSS drop against 0.3%, and at 0.636% in shift against 0.375%. The
       cell rails between straps took most of it, worst beside the drain
       buffer's clock gates.
     - M5 straps at 1.8 um and M6 straps at 2.7 um. On the tile's placed
       cells with a stand-in activity, the shift drop fell from 3.51 mV
       (M5 at 2.7 um) to 1.57 mV, against 2.36 mV.
     - Tile sign-off IR and make shift-ir.
   * - L8
     - Flat timing of the routed top missed setup by 0.7 ps from the spine's
       ``tile_rst`` into tile 3's ``drain_data``. Inside the tile ``rst``
       reached the 71 drain output registers through the drain select, so
       the tile asked 336.7 ps of setup on its ``rst`` pin.
     - RTL change after the freeze (commit ``96baca2``): the select no longer
       reads ``rst``. ``active`` is cleared at the first reset edge, so the
       drain output is cleared at the second. The interface specification
       and the tile testbench follow.
     - make flat-timing, func SS. Tile bench, reset run.
   * - L9
     - The routed tile was 65.6% full against 60% (-3/+5). Of its 3,724 hold
       buffers 2,776 drove an SI pin: the chains, stitched by location
       before the tree, crossed between clock leaves at 5,318 of their
       6,724 hops.
     - flow/common/scan.tcl walks each chain again leaf by leaf after the
       tree (931 crossings on the same tree). The outline is sized from
       synthesis with the growth of the tree and functional repair measured
       on the old tile (5.6%, TILE_GROWTH), and the routed tile's ECO stage
       renames the net that kept a moved scan port's name.
     - make physical-report on the tile.
   * - L10
     - Tiles 0 and 1 were clocked 110 ps ahead of the other six. The tree
       builder had balanced the tile pairs with delay buffers ahead of the
       muxes, but only for tiles 4 and 5, and remove_buffers had left those
       inside the mux hierarchy.
     - flow/hsr_top/balance_clocks.tcl takes every delay buffer of the
       builder out by odb, then delays each early pair on its mux's clk
       input until its pins arrive with the latest pair's. The delay stays
       ahead of the mux, so the shift clocks of the lower pairs keep their
       own arrival (see L6).
     - make physical-report: every tile's flops within 25 ps of the top's in
       func.
   * - L11
     - The flow's sessions read the SDC before the wires, and the SDC picks
       its port reference register from the arrivals at read time. The swap
       session read ``disp_ready`` at +34.9 ps where sign-off read +14.4 ps.
     - The top's load_timing reads the SPEF, or the placement estimate,
       ahead of the SDC; the swap session then read +13.6 ps. The swap
       margin went from 30 to 10 ps. Flat timing reads its SPEF first too.
     - Top sign-off slack against the flow's 11_vt report.
   * - L12
     - Flat hold inside tile 4 read -0.2 ps where the tile alone read
       +2.0 ps. Flat, the last common clock pin is the top's buffer before
       the tile, and its stage into the tile's two first buffers (46 and
       49 ps, against 17 and 17 ps behind the tile's driving cell) carries
       the 5% derates without pessimism removal.
     - The difference is real at the top, so the tile's hold margin went
       from 5 to 10 ps.
     - make flat-timing, FF.
   * - L13
     - Flat timing read into-tile setup 27.6 ps and out-of-tile setup
       14.9 ps worse than the top's sign-off on the tile's view.
       write_timing_model leaves out the derates (the view asked 131.2 ps
       of setup on ``rst`` where the derated paths ask 162.3 ps) and took no
       slew at ``clk`` (12.4 ps of tree at SS). The balance aimed at the
       view's latest register, the physical report at the midpoint of its
       clock tree paths, and the tile window failed on the report's figure.
     - scripts/view_checks.tcl writes derated checks with the routed top's
       pin slews into the view, after proving its measurement against the
       written values, and moves the clock-to-output arcs by the clock
       slew's share. The balance and the report use the tile's mean
       register insertion with derates (280.4 ps at SS).
     - The new view on the old routed top, against flat timing; make
       flat-timing and physical-report on the top rebuilt on it
       (runs/hsr_views.rst).
   * - L14
     - The top's sign-off failed on port skew: ``u_resolver/disp_count[2]``
       sat 100.4 ps from the port registers' mean against 44.4 ps. Hold
       repair had put an HB4xp67 with six loads on ``disp_ready``'s way into
       the resolver (162.5 ps at SS once routed, 58 ps of spare hold at
       FF), since the resolver's registers are clocked after the mean that
       the port budgets count from; the ECO's useful skew then moved the
       register four cells late, blind to the window.
     - flow/hsr_top/hold_cells.tcl turns hold cells on setup misses into
       the buffer of their threshold with the best setup that keeps the
       hold margin (clock stage and ECO). useful_skew.tcl lists the
       registers on functional port paths and keeps each 10 ps inside the
       window. A halfway buffer on the long hops of ``scan_en`` into tile 3
       made that path 162 ps slower and was taken out.
     - Top sign-off clocks check on the rebuild from the tree
       (runs/hsr_top_window.rst).
   * - L15
     - The ECO stage's detailed route kept two M3 spacing violations
       between ``net10000`` and tile 0's abstract from its 18th to its 64th
       iteration. The M2 track along a block's south and north edge lies
       within 32 nm of the edge, and a via from it to M3 ends 16 nm from
       the abstract's M3 obstruction, where 18 nm are needed.
     - flow/hsr_top/eco.tcl closes a 32 nm band of M2 along the south and
       north edge of every tile and plane while the detailed route runs
       (commit ``97996ad``).
     - Top sign-off routing on the release run (runs/hsr_release_run.rst).
   * - L16
     - Flat timing read hold -1.4 ps in capture at FF on tile 5's
       ``drain_data[28]`` into ``u_drain``, where the top on the tile's
       views read +6.4 ps. A view has one clock-to-output arc an output:
       the tile's latest path without derates, plus what a 45 ps ``clk``
       slew adds to the tile's tree. The top derates it early to 199.9 ps,
       where the tile alone, with its derates and the 9 ps slew that the
       routed top gives its ``clk`` pin at FF, reaches the output at 189.0
       ps at the earliest.
     - flow/hsr_top/vt_swap.tcl holds paths launched at a tile output to
       12 ps at FF: a top cell on such a path takes the next slower
       threshold where its setup slack stays above the swap's 10 ps margin
       (commit ``5db639f``). The views were not changed.
     - make flat-timing on the release 1.4 layout
       (runs/hsr_release_1_4_run.rst).

Release 1.1 review
------------------

Release 1.1 adds the visible pixel-view count as a functional ECO on release
1.0's routed top. The change plan was reviewed once, before the change was
made, with only the requirements, the plan and release 1.0's documents and
RTL to hand. Its five findings were all rated serious, and the plan took each
fix. The bench's count run, which covers E3 and E4, passes with the patched
RTL, and so do the mutants and coverage of the ECO's configuration. The
ECO's layout, built from release 1.0's build folder, was taken through
sign-off and the own checks (runs/hsr_top_visible_count_eco.rst): for E1,
equivalence, clocks and slack in every mode, and the scan shift
simulation, pass; for E2, slack at SS (``disp_ready`` to the count +13.8
ps in the flow's timing), hold at FF and the clocks check pass; for E5,
frozen passes and cells added (720) and moved (0) are within their goals,
but nets rerouted (1,196 on the layout of commit ``9b14d72``, 1,365 on the
first one) is over its goal of 1,144, so the ECO is not signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 16 26 7 22 25

   * -
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The read path had no bits 31 to 24.
     - Release 1.0 ties ``reg_rdata[31:24]``, and ``hold_data``,
       ``core_read_data`` and ``reg_rdata`` hold 24 bits. After 16,777,216
       pixel-views a read of 0x04 returns 0 in its top byte, and equivalence
       with the patched RTL fails.
     - serious
     - Eight new flops each in ``hold_data``, ``core_read_data`` and
       ``reg_rdata``. The register-domain ones join the register tree's
       leaves and the register chain (32), the core ones the core leaves and
       chain 33, beside the count flops on chains 33 to 35. The tie cell goes as a listed exception of the frozen
       placement, and the two allow rows for bits 31 to 24 stay in release
       1.0's configuration only.
     - Equivalence with the resynthesized patched top, the ECO's sign-off
       clocks and slack in shift and capture, and the scan shift simulation
       of the ECO netlist (eco-scan-sim).
   * - E2
     - The count flops are ``disp_ready`` port registers with no budget.
     - ``disp_ready`` arrives 445 ps into the 888.9 ps cycle. With the clear
       and the population count after it, about 400 ps of adder leave no
       room once 27 ps of uncertainty are taken, and ``disp_ready`` is
       already the top's worst port path.
     - serious
     - ``disp_ready`` only selects between two sums built from flops. The
       RTL keeps ``base`` and ``sum`` as nets, since a free mapping pulled
       ``disp_ready`` eight gates back into the carry chain; kept, it is
       three gates from every count flop. The count flops join the leaves of
       the dispatch and depth port registers, and no useful-skew move is
       made in the ECO.
     - The ECO's sign-off slack at SS, its clocks check (port skew) and hold
       at FF.
   * - E3
     - The top byte and the wrap could not be tested.
     - At two pixel-views a cycle bit 24 first sets after 8.4 M cycles and
       the count wraps after 2.1 G. A write that could only clear would let a
       mutant on bit 31 or on the carry out of bit 23 survive.
     - serious
     - A write loads all 32 bits. The bench loads 0xFFFFFF00 and sees the
       wrap after 256 pixel-views.
     - Top bench, count run, and the mutants of the ECO configuration.
   * - E4
     - A count per screen tile could not be had.
     - A screen tile lasts about 262 cycles and a register read 56 to 67,
       and nothing ties a read to an end marker.
     - serious
     - The stated use is a frame total: the host loads 0 before the frame
       and reads after its last end marker and before the next frame's
       first entry. A read during traffic returns the count of an unknown
       cycle.
     - The specification's count section. Top bench, count run: frame
       totals against the model, and reads in traffic against the bench's
       own count in the cycle in which the core takes them.
   * - E5
     - Swapping in resynthesized modules breaks the frozen placement.
     - The top is synthesized hierarchically, so a patched ``hsr_regs``
       comes back renumbered. A netlist diff removes and adds every cell,
       and drops release 1.0's hold repair in ``u_regs``.
     - serious
     - Every released cell is kept. The counter is synthesized alone and
       added, the read of 0x04 is ORed in at the ``core_read_data`` D pins,
       and only the nets whose pins changed are routed again.
     - The ECO's frozen check (placement, pins, pin order, outline, ports)
       and its goals on cells added, cells moved and nets rerouted, and
       equivalence.

Results so far
--------------

Figures for R9 and R10, and the earlier readings in R12, are from the
databases of earlier passes (runs/hsr_tile_rebuild.rst,
runs/hsr_top_signoff.rst, runs/hsr_top_eco.rst). Those for R6, R11, R12 and
L3 are from the release 1.4 run (runs/hsr_release_1_4_run.rst, "Release 1.4:
hold at the tiles' outputs held by the threshold swap"), where they equal
release 1.3's but for the hold figures. R13 is the tile, which is unchanged, so its
figures are from the release run, ``make signoff`` from an empty build
folder (runs/hsr_release_run.rst). Top figures rest on the tile's views and
the typical-only SRAM model, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - finding
     - run
     - result
   * - R6
     - Top sign-off, hold at FF in shift and capture
     - Passes in every mode and corner, worst +6.8 ps at FF in shift and
       capture.
       The flat capture-mode misses on ``reg_req`` and ``scan_en`` into
       ``u_regs`` came from the flat session's port reference; with the
       top's own registers as reference, as in sign-off, they pass.
   * - R9
     - Top sign-off, shift setup at SS
     - Passes in shift at SS, TT and FF, with the four copies 625 ps apart.
   * - R10
     - The top's global route after the tree, and detailed route
     - No overflow at a 0.2 track reserve; at 0.25 the route after timing
       repair stopped (GRT-0232) on the west edge beside the primitive
       input. Detailed route ended with no violation.
   * - R11
     - Flat timing (make flat-timing), physical report and top sign-off in
       the release 1.4 run
     - The tiles' flops lie -15.0 to +0.5 ps from the top's mean at SS and
       -9.1 to +3.1 ps at FF, within the 25 ps window, since the balance's
       delay lines are SLVT (release 1.2, with LVT lines: +4.4 to +29.3 ps
       at FF, tiles 2 and 3 over). The top's port skew reads 18.1 ps at SS
       against 44.4 ps. Flat timing passes in every case: at SS
       func reads +8.4 ps from tile 3's drain (the top on the view +10.9
       ps), capture +65.0 ps on ``scan_en`` into tile 3 (view +71.7 ps) and
       shift +67.2 ps; hold at FF +3.2 ps inside tile 4, and +6.4 ps from
       tile 5's ``drain_data[48]`` into ``u_drain`` in capture (+14.1 ps on
       the views). Release 1.3 read -1.4 ps flat on ``drain_data[28]``
       there, closed by the swap stage's hold margin at the tile outputs
       (L16). Closed.
   * - R12
     - Top sign-off IR in the release 1.4 run
     - VDD 1.915% and VSS 1.439% against the top's 2.1% share, worst at
       the plane ``u_plane_bank1_view1`` (VDD) and over tile 7 (VSS). The
       first pass read 3.25% and 2.69%, the second 2.36% on VDD: rows
       under the tiles' south edges had no strap vias, M5, M6 and M7 now run
       at half their former pitch, and the M8 straps over the strip and the
       M9 straps over the die have twins, first added by an ECO and now
       built by flow/hsr_top/pdn.tcl.
   * - R13
     - Final tile of the release run, make physical-report
       (runs/hsr_release_run.rst)
     - 89.964 x 126.090 um (11,344 um2), aspect 1.402; 60.6% of the core in
       cells, 61.0% with taps, against 60% (-3/+5): passes. Closed.
   * - L3
     - make physical-report and top sign-off in the release 1.4 run
     - The top's flops sit 634.0 / 682.9 / 751.0 ps down the ``clk`` tree at
       SS (skew 117.1 ps), and each port path carries 5% OCV on that latency.
       Sign-off's slack and clocks checks pass with it (port skew 18.1 ps,
       func SS setup +10.9 ps).
       The trunk was not shortened, so the latency itself is open.

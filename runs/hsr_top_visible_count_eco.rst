Release 1.1: visible pixel-view count by ECO
============================================

Release 1.1 adds register 0x04 ``VISIBLE_COUNT`` to the top as a functional
ECO on release 1.0's routed top (``build/hsr_top/11_vt.odb``). The tile, its
database and its views are release 1.0's. The RTL, model and bench changes
are the patches in eco/, which ``make eco-source`` applies to a copy in
build/eco/source.

This record is of the ECO stages run from release 1.0's build folder (the
release run of ``97996ad``, whose stage stamps all matched). The ECO's
detailed route has not finished yet, so there is no ECO layout, sign-off run
or own-check result; see the last two sections.

Stages
------

``make eco-count-synth`` synthesizes ``hsr_visible_count`` alone with the
top's synthesis settings: 469 cells, 32 of them flops.
``make eco-synth`` synthesizes the whole patched top, which equivalence
compares with the ECO's netlist: 20,157 cells against release 1.0's 19,585,
572 more. The ECO's goals were set from that difference before the ECO ran:
at most 1,144 cells added and 1,144 nets rerouted, no released cell moved.

``12_count`` (eco/visible_count.tcl) keeps every released cell and adds:

- the counter's cells under ``u_visible_count/``, with its flops swapped to
  SDFHx1 as the release's scan stage does;
- in ``u_regs``, the eight new flops of each of ``hold_data``,
  ``core_read_data`` and ``reg_rdata`` with their selects copied from the
  released bit 0 (``start`` and ``complete`` are read off the released
  AO21 and OA21), the 0x04 decodes from the named address, write and
  acknowledge registers, an AO21 at each released ``core_read_data[23:0]``
  D pin, and inverters from the registers' inverted outputs;
- port buffers on ``reg_wdata[31:24]``; the released port buffers of
  ``reg_rdata[31:24]`` now take the new flops, and their tie cell goes;
- a buffer of its own from ``disp_ready``'s port buffer to the counter.

The count flops stand in a block west of the dispatch port registers and
join their leaves, at most four a leaf; the register-domain flops join the
register tree's leaves and chain 32; the core flops join chains 33 to 35.
New cells take room from the fill and decap cells around them, with two
sites of padding, while every released cell is locked. Hold is repaired
before the route on the new paths only, with the release's pre-route margin
(15 ps). Only the nets whose pins changed lose their wires, and the
incremental global route and the detailed route route them.

``13_repair`` (eco/visible_count_repair.tcl) times the extracted ECO, swaps
new cells on paths within the release's swap margin (10 ps) to a faster
threshold, and would add delay cells where hold misses the release's routed
margin (5 ps).

What the last run of 12_count printed ahead of its route::

  COUNTER 469 cells, 32 flops, from .../build/eco/count/1_synth.v
  ECO chain 32: 16 flops after u_regs/reg_rdata\[5\]$_DFFE_PP_, before u_regs/reg_rdata\[3\]$_DFFE_PP_, 63 before
  ECO chain 33: 8 flops after u_regs/core_read_data\[11\]$_SDFFCE_PN0P_, ..., 1233 before
  ECO chain 33: 6 flops after u_resolver/depth_data\[28\]$_DFFE_PP_, ..., 1241 before
  ECO chain 34: 14 flops after u_resolver/g_held\[2\].tag\[12\]$_DFF_P_, ..., 1233 before
  ECO chain 35: 12 flops after u_resolver/record_last$_DFF_P_, ..., 1232 before
  ECO room: 463.7 um2 of fill cleared for 111.8 um2 of new cells, margin 8.5 um
  worst slack max 10.7
  worst slack min -128.7
  [INFO RSZ-0046] Found 123 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 64 hold buffers.
  worst slack max 10.7
  worst slack min 3.9
  ECO 64 hold cells
  ECO 820 nets to route

Before the route, with the released nets extracted and the new ones without
wires, the top's worst setup stays release 1.0's +10.7 ps, and hold after
repair is +3.9 ps, release 1.0's own worst. The -128.7 ps before repair was
``reg_wdata[24]`` into the new ``hold_data[24]``, an input path with no delay
cell yet; the released bits carry two. ``disp_ready`` to the count flops read
-13.9 ps of hold at FF before repair and had no setup path among the worst.
The chains grow to 79 flops (32) and 1,247, 1,247 and 1,244 (33 to 35),
within the 5% balance.

What failed on the way
----------------------

- The counter first synthesized without ``base`` and ``sum`` kept put
  ``disp_ready`` eight gates back into the carry chain, and the placed ECO
  read +2.0 ps on ``disp_ready`` to ``count[24]`` before any wire. With both
  kept (the RTL patch), ``disp_ready`` is three gates from every count flop
  (107 ps at SS in the counter alone, against 377 ps for the adder).
- Placed by the mean of their pins, the counter's cells were pulled halfway
  to ``u_regs`` by the load value and count nets (count flops from x = 112
  to 160 um), far from the port registers whose leaves they join. The count
  flops now stand beside the port registers, and each side of the long nets
  gathers by its own pins only.
- Timing repair before the route with estimated wires moved the top's worst
  setup from -4.5 ps to -158 ps, since the repair estimated the released
  clock nets too. The stage now keeps the released nets' extracted
  parasitics, repairs only hold before the route, and leaves setup to the
  extracted ECO.
- Hold repair stopped with RSZ-3009 where a released flop's scan input was
  the load to buffer and the released cells were kept from change. Only
  nets are kept now, and those only where the ECO left their pins as they
  were.
- The detailed route stopped with DRT-1231 in its third iteration, 20 to 25
  minutes in, on each of six runs, and the seventh went past it:

  ===  ============================================================  =============================================
  run  pin without an access point                                   change for the next run
  ===  ============================================================  =============================================
  1    ``u_resolver/record_tag[48]$_DFF_P_/SI``                       the counter as above, hold repair before the route
  2    ``u_resolver/record_tag[48]$_DFF_P_/SI``                       every net of that cell routed again
  3    ``u_resolver/record_tag[48]$_DFF_P_/SI``                       splices 12 um clear of new cells
  4    ``u_resolver/u_pixel_fifo/g_entry[4].word[21]$_DFF_P_/D``      untouched nets lose their guides
  5    ``u_resolver/u_pixel_fifo/g_entry[4].word[21]$_DFF_P_/D``      every net of that cell routed again
  6    ``u_resolver/record_tag[48]$_DFF_P_/SI``                       count flops where the fill leaves most room
  ===  ============================================================  =============================================

  Run 7 puts the count flops where fill and decap leave the most room within
  40 um west of the dispatch register, at (173.8, 55.3) um with 71.0 um2 of
  fill and decap in a 16 x 8 um window, 30 um west of where runs 2 to 6 put
  them. It did not stop: its iterations read 3,957, 1,097, 993, 840,
  777, 748 and 745 violations, and it was stopped in its eighth, since it
  had nearly ceased to converge. The untouched nets had no guides in runs
  4 to 7 (see run 4's change), so the router could move only the new and
  changed nets around the kept wires; that may be why the count settles,
  but it was not shown.

  The first pin was the scan input after which chain 34's new flops were
  spliced, next to the count flops. The second is on ``read_data[69]``, a
  net that the ECO does not touch, as the tool notes describe for ECO routes
  on kept wires. With the guides of untouched nets cleared the route took
  13,356 guides where it had 289,317, and still stopped there. The router's
  log reaches its file only when the tool exits, so the stage cannot read
  the pin and retry by itself; the cell found so in run 4 is listed in the
  script. In run 6 the route came back to ``record_tag[48]``, whose nets
  the ECO no longer touches. In run 6's placed database ``record_tag[48]``
  (192.1, 52.7 um) has new cells on three sides: ``count[24]`` and
  ``count[25]`` in the row below, two counter gates in the row above and
  one in its own row, where the fill around it was all taken.
  ``g_entry[4].word[21]`` (168.4, 52.7 um) had no new cell within 0.6 um
  and its fill in place. Crowding may explain the first pin; the second is
  not explained. Run 7's block is placed by free room, and it got past the
  third iteration, but one run does not show the cause.

Not run
-------

- The ECO's detailed route to the end (run 7 was stopped at 745
  violations). With it, 13_repair, the GDS, ``signoff run`` on
  signoff/hsr_top_visible_count.toml, the own checks on the ECO top
  (``make eco-own-checks``) and release 1.1's hand-off have not run, so
  there are no figures for release 1.1's layout: no slack, IR, power or
  frozen figures, and ``disp_ready`` to the count has not been timed on
  routed wires.
- A clean ``make signoff`` with the ECO, ``signoff run --release`` on the ECO
  configuration and the tag ``v1.1``.

Release 1.1: visible pixel-view count by ECO
============================================

Release 1.1 adds register 0x04 ``VISIBLE_COUNT`` to the top as a functional
ECO on release 1.0's routed top (``build/hsr_top/11_vt.odb``). The tile, its
database and its views are release 1.0's. The RTL, model and bench changes
are the patches in eco/, which ``make eco-source`` applies to a copy in
build/eco/source.

This record is of the ECO stages run from release 1.0's build folder (the
release run of ``97996ad``, whose stage stamps all matched). Runs 1 to 7 were
made at commits up to ``3ffdbd8``, runs 8 to 20 with the scripts on their way
to ``b63ecaf``, where run 19 gave a first release 1.1 layout (its sign-off
failed on the goal on nets rerouted, 1,365 against at most 1,144), and runs
21 to 25 with the scripts on their way to this record's commit, which gives
back the released wires that the route moved without need. Release 1.1's
layout is now run 24's (see "Release 1.1 from run 24").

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
  SDFHx1 as the release's scan stage does, and a BUFx4 on each of its 32
  outputs, which cross back to the read mux in ``u_regs``;
- in ``u_regs``, the eight new flops of each of ``hold_data``,
  ``core_read_data`` and ``reg_rdata`` with their selects copied from the
  released bit 0 (``start`` and ``complete`` are read off the released
  AO21 and OA21), the 0x04 decodes from the named address, write and
  acknowledge registers (the load through a BUFx4), an AO21 at each
  released ``core_read_data[23:0]`` D pin, and INVx3 from the registers'
  inverted outputs to the counter's load value;
- port buffers on ``reg_wdata[31:24]``; the released port buffers of
  ``reg_rdata[31:24]`` now take the new flops, and their tie cell goes;
- a buffer of its own from ``disp_ready``'s port buffer to the counter.

New cells and nets stand at the top of the released hierarchy, with '/',
'[' and ']' escaped in their names as in the clock tree builder's, and no
new net takes a cell's name.

The count flops stand in a block west of the dispatch port registers and
join their leaves, at most four a leaf; the register-domain flops join the
register tree's leaves and chain 32; the core flops join chains 33 to 35.
New cells take room from the fill and decap cells around them, with two
sites of padding, while every released cell is locked. Hold is repaired
before the route on the new paths only, with the release's pre-route margin
(15 ps). The nets whose pins changed lose their wires, and so do every net of
the two released cells that earlier routes stopped on and every signal net
whose pins span them (see runs 8 to 20). Kept clock wires lose their
non-default rule while the route runs. The incremental global route and the
detailed route route them, with the guides of untouched nets kept. A kept
net whose wire the route changed then gets its released wire back unless
the router's own check, run on the database in a session of its own
(eco/check_drc.tcl), finds a marker on it that the router's wires did not
have; round by round, until none is new (see runs 21 to 25).

``13_repair`` (eco/visible_count_repair.tcl) times the extracted ECO, swaps
new cells on paths within the release's swap margin (10 ps) to a faster
threshold, puts a BUFx4 in front of the 32 loads of the 0x04 read select,
and would add delay cells where hold misses the release's routed margin
(5 ps). Its route and the wires it gives back work as in 12_count.

What run 19's 12_count printed ahead of its route (runs 21 to 25 printed
the same lines)::

  COUNTER 469 cells, 32 flops, from .../build/eco/count/1_synth.v
  ECO 657 cells added before placement and repair
  ECO count flops at 173.8 55.3 um, 71.0 um2 of fill and decap within 16 x 8 um
  ECO chain 32: 16 flops after u_regs/reg_rdata\[5\]$_DFFE_PP_, before u_regs/reg_rdata\[3\]$_DFFE_PP_, 63 before
  ECO chain 33: 8 flops after u_regs/core_read_data\[11\]$_SDFFCE_PN0P_, ..., 1233 before
  ECO chain 33: 6 flops after u_drain/read_data\[59\]$_DFFE_PP_, ..., 1241 before
  ECO chain 34: 14 flops after u_resolver/read_index\[2\]$_SDFFE_PP0P_, ..., 1233 before
  ECO chain 35: 12 flops after u_drain/drain_word\[61\]$_DFF_P_, ..., 1232 before
  ECO room: 373.8 um2 of fill cleared for 118.0 um2 of new cells, margin 5.7 um
  worst slack max 10.7
  worst slack min -128.7
  [INFO RSZ-0032] Inserted 62 hold buffers.
  worst slack max 10.7
  worst slack min 3.9
  ECO 62 hold cells
  ECO 970 nets to route
  ECO 134 kept nets without their non-default rule during the route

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

Runs 8 to 20: the route finished
--------------------------------

The router's report of run 7's placement (its first two iterations, run
again alone with ``-output_drc``) showed where the 745 came from:

- 164 M1 spacing errors stayed from the first iteration to the last. Each
  lay between VDD or VSS and a released clock net with a non-default rule
  (double spacing), at a tapered pin via of that clock net's kept wire, and
  none had a new cell beside it (``u_drain``'s row clocks, for instance).
  The router reads a kept wire against the rule's spacing and cannot mend
  it without routing the clock net again; release 1.0's own route routed
  every wire afresh and never met this. The stage now takes the rule off
  the 134 kept nets that have one while the route runs and puts it back
  after. With that, the first iteration read 5 M1 and 47 M2 spacing errors
  where it had read 164 and 274.
- Most of the rest lay within 40 um of the count flops.

All runs below start from release 1.0's ``11_vt.odb`` with one placement
(run 7's); each run's iterations are the router's violation counts.

====  ===================================================================  ===================================================
run   change                                                               result
====  ===================================================================  ===================================================
8     guides kept on untouched nets                                        3,583 after the first iteration, 164 of them the
                                                                           M1 errors above; stopped by hand
9     as 8, and the signal nets of released cells within 0.5 um of a       3,806, as 8; stopped by hand
      new cell in its row routed again (182 nets)
10    as 8, with the clock rule taken off kept nets                        3,037, 713; DRT-1231 on ``record_tag[48]/SI``
11    as 10, and the nets beside new cells as in 9                         3,230, 654; DRT-1231 on the same pin
12    as 10, with the guides of untouched nets cleared                     3,424, 702; DRT-1231 on the same pin
13    as 12, and the nets beside new cells                                 3,493, 670; DRT-1231 on the same pin
14    as 10, and every signal net whose pins span one of the cells that    3,643, 673, 530, 88, 2, 2, 0: routed; 1,149 nets
      earlier routes stopped on (or a splice cell), half a micron round    routed again, over the goal of 1,144
15    as 14 with guides cleared                                            4,169, 631, 497, 352; stopped by hand
16    as 14, with only the two named cells cleared round                   stopped by hand for the naming fault below
17    as 16, with the names escaped and INVx3 load-value drivers           stopped by hand for the faults below
18    as 17, with the load's BUFx4                                         stopped by hand for the faults below
19    as 18, with a BUFx4 on each counter output                           3,483 ... 0: routed; 970 nets routed again
20    as 19, with the 0x04 select an AND3x4 and a BUFx2 of hold delay on   3,495 ... 0: routed, but setup -108.7 ps on the
      the counter's ``disp_ready`` branch                                  load path and -79.5 ps on ``disp_ready``
====  ===================================================================  ===================================================

Runs 10 to 13 show that the stop on ``u_resolver/record_tag[48]$_DFF_P_/SI``
does not come from the guides. The router's pin access analysis alone
(``pin_access`` on run 12's placed database) gave that pin one access
point. The stop comes when an iteration rips up the wires round the cell, in
whose area kept wires of other nets cross it; with every signal net whose
pins span the cell routed again too (about 60 nets for each of the two
cells), the route went through.

Run 14 was taken through 13_repair, the GDS and a whole ``signoff run`` (not
recorded), which found four faults of the stage, each mended in runs 16 to
19:

- New cells and nets were named with a bare '/' at the top of a
  hierarchical database, so that the SPEF reader took the names as paths
  into modules that do not hold them: every new net lost its parasitics in
  13_repair (STA-1648, STA-1650, STA-1652).
- A new cell and its output net shared a name (``u_regs/eco_access``), so
  that Yosys stopped on the flat netlist and rtl, structure, crossings,
  equiv, frozen, power, ir and gatesim could not run.
- 49 nets read as open in sign-off's extraction, each at a new inverter
  named with bare brackets (``u_visible_count/eco_disp_data[6]``).
- Slew: the INVx1 load-value drivers gave up to 554 ps at SS, the
  counter's own output gates up to 476 ps and the load select 427 ps,
  against the limit of 320 ps; and the load path from ``hold_address`` to
  the count flops missed its one-period bound by 144 ps, its select
  driven by a NOR2x1 over about 60 um.

Run 19 was then taken through 13_repair and a ``signoff run --only`` of
rtl, structure, crossings, equiv, frozen, parasitics, electrical, slack,
gatesim, power, ir, goals, lvs and placement. All passed but electrical
(the 0x04 read select, an AND3x1 into 32 loads, at 362 ps) and the goal on
nets rerouted (1,340 against at most 1,144). Setup after 13_repair's 67
threshold swaps was +7.2 ps and hold +3.9 ps. Run 20 mended the select in
12_count but came out 108.7 ps short of setup, so the select's buffer went
into 13_repair instead, on run 19's database, and run 20 was set aside.

13_repair's route of its two nets on run 19's database, with the guides
kept as in 12_count, read 946 violations after the first iteration, mostly
shorts on M2 to M4, and then 188, 167, 127, 68, 48, 45, 32, 32, 1 and 0. With
the guides of untouched nets cleared it read 10 and then 0, but the stage
then stopped on ``design_is_routed`` (unrouted nets remain); which nets were
left was not read. ``make`` runs 13_repair with the guides kept.

Where ``nets_rerouted`` comes from (run 19 with 13_repair, from sign-off's
DEF of the start and final databases): 970 nets that the stage routed
again, and 380 that the router changed beside them. 81 of those are kept
clock nets with a non-default rule whose wires are the same but now read
TAPER, since the rule was off while the router wrote them; the other 299
were moved by the router where it ripped up wires round new ones.

First release 1.1 layout: run 19
--------------------------------

The first layout of release 1.1 was run 19's 12_count with 13_repair at
commit ``b63ecaf`` (``make eco-top``; make took run 19's database as
12_count's output, since the stage's inputs had not changed since it ran),
on release 1.0's build folder. Run 24's layout has since replaced it; the
figures of this section are run 19's. 13_repair printed::

  ECO timing of the routed ECO
  worst slack max -72.1
  worst slack min 3.9
  tns max -147.3
  ECO 67 cells swapped to a faster threshold
  ECO u_regs\/eco_read_count_buffer drives the 32 loads of u_regs\/eco_read_count_net
  ECO timing after repair
  worst slack max 7.2
  worst slack min 3.9
  tns max 0.0
  ECO repair added 1 cells
  ECO 2 nets to route

The -72.1 ps before the swaps was ``disp_ready`` into ``count[0]`` at SS,
through a HB4xp67 that the pre-route hold repair had put on the counter's
``disp_ready`` branch; the swaps took the branch's buffer, the count flops
and the gates after ``disp_ready`` to faster thresholds.

``signoff run --record`` on signoff/hsr_top_visible_count.toml (``make
eco-signoff``, 32 minutes at ``-j 8``): **SIGNOFF FAIL**, 29 checks passed,
and the one that failed is goals: ``nets_rerouted`` is 1,365 against at
most 1,144. Every other check passed, among them frozen (ports, pins, pin
order, outline and placement, with the tie cell ``u_regs/_1042_`` as the
one listed exception), equiv and rtl against the patched RTL, crossings,
slack (54 of 54), electrical (19 of 19), parasitics, clocks, drc (3 of 3,
on 244 of 1,218 windows as the command samples them), lvs, power, ir,
gatesim, bench, coverage and mutants. Frozen figures: 720 cells added, 1
removed (the tie cell), 0 resized, 0 moved; 1,365 nets rerouted. The
previous section says where the 1,365 come from.

Before and after, from sign-off's report of release 1.0's top (release run)
and of the ECO top; slack in ps, setup then hold:

===========  ==============  ==============  =============  =============
mode corner  setup 1.0       setup 1.1       hold 1.0       hold 1.1
===========  ==============  ==============  =============  =============
func SS      +10.7           +7.1            +24.6          +24.5
func TT      +163.2          +136.4          +11.0          +10.9
func FF      +205.0          +202.9          +3.9           +3.9
capture SS   +13.4           +10.7           +24.6          +24.5
capture TT   +342.4          +340.4          +11.0          +10.9
capture FF   +528.0          +526.7          +3.9           +3.9
shift SS     +87.3           +84.5           +24.6          +24.5
shift TT     +380.4          +373.8          +11.0          +10.9
shift FF     +535.9          +529.9          +3.9           +3.9
===========  ==============  ==============  =============  =============

TNS is 0 in every mode and corner in both. Other figures, release 1.0
then 1.1: power at TT on the workload 175.27 and 175.42 mW (leakage 0.628
and 0.632 mW, clock 3.52 and 3.58 mW); cell area 4,288.1 and 4,374.2 um2;
placed cells 27,196 and 27,915, registers 3,761 and 3,817; wire length
463,648 and 478,173 um; port skew 86.5 and 91.8 ps; clock skew 132.2 and
138.1 ps at SS. Power and IR rest on the typical-only fakeram7_256x34 model
and are estimates.

IR per rail (``make eco-ir-maps``, runs/hsr_top_visible_count_ir_*.png),
release 1.0 then 1.1: functional VDD 1.922% and 1.929%, VSS 1.439% and
1.439% (limit 2.1%); shift at 1.25 x VDD 2.220% and 2.243%, VSS 2.122% and
2.122% (limit 2.625%).

``disp_ready`` to the count flops, timed by the flow's OpenSTA session on
13_repair.odb with its SPEF and the functional SDC (not sign-off's run): the
worst setup is +13.0 ps at SS (``count[10]``) and +202.7 ps at FF; the worst
hold is +38.0 ps at FF (``count[4]``) and +105.0 ps at SS. Sign-off's worst
setup of the ECO top, +7.1 ps at SS, is release 1.0's own path class; the
top's worst setup and hold endpoints are in
build/signoff/hsr_top_visible_count/timing.

Own checks on the ECO top with release 1.0's tile (``make
eco-own-checks``, then ``eco-scan-sim`` and ``eco-scan-capture-sim`` again
after the fix of commit ``9a29a06``): reset-sim PASS; scan-sim PASS on
both levels (chains 32 to 35 of 79, 1,247, 1,247 and 1,244 flops, inversion
as traced); scan-capture-sim PASS (the good sequence: 0 mismatches in
every tile and in the core's 3,817 flops; the faulty one: 1,310 and 1,539
in tiles 6 and 7 and 2 in the core, among the 71 core flops fed from
scan_clk3 flops); physical-report PASS in every mode and corner
(the top's SLVT share 20.49%, 5,721 of 27,915 cells); flat-timing PASS in
every mode at SS and FF (func SS setup +6.3 ps flat, against +9.9 in
release 1.0; worst flat hold +3.5 ps at FF, as before); shift-ir PASS
(figures above); ir-maps written. The first ``make eco-own-checks`` ended
with make's status 1, from the scan simulations that the fix then passed.

Runs 21 to 25: keeping the released wires
-----------------------------------------

Runs 21 to 25 start from release 1.0's ``11_vt.odb`` with the placement and
pre-route repair of run 19, which each of them printed again line for line
("ECO 970 nets to route"), and differ only in the route.

- Run 21 cleared the guides of every untouched net (``ECO_KEEP_GUIDES=0``),
  now with the nets round the two DRT-1231 cells routed again. It did not
  stop on DRT-1231, but the violations fell only slowly: 3,743 after the
  first iteration, then 916, 757, 572, 491, 460, 433, 396, 392, 382, 360,
  356 and 348 after the 13th. A copy of its route alone on run 19's placed
  database printed the same figures; both were stopped. Its DEF after 8
  iterations showed only 5 untouched nets changed, against 299 in run 19.
  Of the 392 violations left there, 186 were M2 shorts between a kept and a
  routed net and 39 M2 shorts between a kept net and a cell; 353 lay in the
  40 x 20 um round the count flops.
- Why: within 20 um of the count flops, 29.5 um2 of fill and decap have no
  kept M2 wire over them and 260.7 um2 have one (release 1.0's database);
  no 16 x 8 um window with its centre between x = 140 and 200 um and
  y = 40 and 72 um has more than 26 um2 without, against the 71 um2 of the
  count flops. The new cells' pins lie
  under kept M2 wires, which a route with the guides cleared cannot move.
- A route-only run on run 19's placed database, 8 iterations with the
  guides cleared (392 violations) and then the guides given back to the 124
  kept nets that the violations named, read 739 after the second pass's
  first iteration and stayed at 394 to 404 for nine more; it was stopped.
- Run 22 kept the guides, as run 19, and then gave a kept net whose wire
  the route had changed its released wire back wherever that wire stood
  0.1 um clear of every shape that the route drew. The route read 0
  violations after 13 iterations, as in run 19; 437 kept nets' wires had
  changed, and 148 got their released wire back (289 kept the router's).
- Run 23 gave every changed kept net its released wire back and checked
  the mix with the router's own ``check_drc``, in the stage's session. It
  found no new marker and kept all 437. ``check_drc`` in a session of its
  own on run 23's database found 1,498 markers that the router's wires did
  not have (845 of them shorts): after ``detailed_route`` in the same
  session, ``check_drc`` reads the router's wires as the route left them.
  Run 23 was set aside.
- Run 24 ran each check in a session of its own (eco/check_drc.tcl): 259
  markers with the router's wires over the box of the changed wires; with
  the 437 released wires back, 1,518 new markers, and 231 nets took the
  router's wire again; then 80 new markers and 35 nets, 3 and 3, and 0.
  168 kept nets got their released wire back and 269 kept the router's, so
  that 970 + 269 nets differed from release 1.0.
- Run 25 also copied the released wires of the nets that the stage routes
  again only to free a pin (those of the cells in ``::opened_cells`` and
  ``::cleared_cells`` whose pins do not change: 140 in run 24) and gave
  them back the same way, all in one go. Of 562 changed wires, 204 got
  their released wire back after six rounds (2,133, 145, 15, 2, 1 and 0 new
  markers), 36 of them of those nets; but a net that took the router's
  wire again took the room of kept nets given back, and 358 kept the
  router's wire: 934 + 358 = 1,292 nets differed from release 1.0, more
  than run 24's 1,239. Run 25 was set aside, and its change to
  eco/procs.tcl was not kept.

Release 1.1's layout is now run 24's 12_count (``ECO_RESTORE_KEPT=1``,
the guides kept) with 13_repair, both with the scripts of this record's
commit.

Release 1.1 from run 24
-----------------------

The layout of release 1.1 is run 24's 12_count with 13_repair, both with
the ECO stages of commit ``9b14d72``, on release 1.0's build folder. Run
24's outputs were copied into build/eco/hsr_top and make wrote 12_count's
stamp from the same inputs and settings (eco/visible_count.tcl,
eco/procs.tcl and eco/check_drc.tcl byte for byte as run 24 ran them);
``make eco-top`` then ran 13_repair and the GDS. 12_count's route, after
the lines above::

  ECO route pass 1: 0 violations
  ECO 437 kept nets' wires changed in the route; 0 more changed pins; 259 markers with the router's wires
  ECO restore round 1: 1518 new markers, 231 nets take the router's wire again
  ECO restore round 2: 80 new markers, 35 nets take the router's wire again
  ECO restore round 3: 3 new markers, 3 nets take the router's wire again
  ECO restore round 4: 0 new markers, 0 nets take the router's wire again
  ECO released wire given back to 168 of 437 kept nets whose wire the route changed
  ECO ADDED 719
  ECO REMOVED 1
  ECO RESIZED 175
  ECO MOVED 0
  ECO REROUTED 970

(All 175 cells that ``RESIZED`` counts are fill and decap cells: the fill
placed after the route takes the names of removed fill cells with other
masters. Sign-off's frozen check reads 0 cells resized.) 13_repair printed::

  ECO timing of the routed ECO
  worst slack max -72.1
  worst slack min 3.9
  tns max -147.5
  ECO 67 cells swapped to a faster threshold
  ECO u_regs\/eco_read_count_buffer drives the 32 loads of u_regs\/eco_read_count_net
  ECO timing after repair
  worst slack max 6.3
  worst slack min 3.9
  tns max 0.0
  ECO repair added 1 cells
  ECO 2 nets to route
  ECO route pass 1: 0 violations
  ECO 356 kept nets' wires changed in the route; 0 more changed pins; 249 markers with the router's wires
  ECO restore round 1: 486 new markers, 103 nets take the router's wire again
  ECO restore round 2: 317 new markers, 64 nets take the router's wire again
  ECO restore round 3: 21 new markers, 14 nets take the router's wire again
  ECO restore round 4: 8 new markers, 2 nets take the router's wire again
  ECO restore round 5: 0 new markers, 0 nets take the router's wire again
  ECO released wire given back to 173 of 356 kept nets whose wire the route changed

13_repair's route of its two nets read 913 violations after its first
iteration and then 232, 154, 86, 10, 2, 2 and 0, as run 19's did (946 and
down): the router moved 356 kept wires round two short nets, 183 of which
kept the router's wire. Where those 913 come from was not read.

The picture of the ECO top is runs/hsr_top_visible_count_route.png (``make
eco-image``); the sign-off's check lines, without its notes, are in
runs/hsr_top_visible_count_signoff_summary.txt.

``signoff run --record`` on signoff/hsr_top_visible_count.toml (``make
eco-release``, 32 minutes at ``-j 8``): **SIGNOFF FAIL**, 29 checks passed,
and the one that failed is goals: ``nets_rerouted`` is 1,196 against at
most 1,144 (run 19: 1,365). Every other check passed, among them frozen
(ports, pins, pin order, outline and placement, with the tie cell
``u_regs/_1042_`` as the one listed exception), equiv and rtl against the
patched RTL, crossings, slack (54 of 54), electrical (19 of 19), parasitics,
clocks, routing, drc (3 of 3, on 244 of 1,218 windows as the command samples
them), lvs, power, ir, gatesim, bench, coverage and mutants. Frozen figures:
720 cells added, 1 removed (the tie cell), 0 resized, 0 moved; 1,196 nets
rerouted.

Before and after, from sign-off's report of release 1.0's top (release run)
and of the ECO top; slack in ps, setup then hold:

===========  ==============  ==============  =============  =============
mode corner  setup 1.0       setup 1.1       hold 1.0       hold 1.1
===========  ==============  ==============  =============  =============
func SS      +10.7           +6.2            +24.6          +24.5
func TT      +163.2          +136.8          +11.0          +10.9
func FF      +205.0          +201.8          +3.9           +3.9
capture SS   +13.4           +10.5           +24.6          +24.5
capture TT   +342.4          +340.3          +11.0          +10.9
capture FF   +528.0          +525.7          +3.9           +3.9
shift SS     +87.3           +85.5           +24.6          +24.5
shift TT     +380.4          +374.7          +11.0          +10.9
shift FF     +535.9          +530.6          +3.9           +3.9
===========  ==============  ==============  =============  =============

TNS is 0 in every mode and corner in both (no endpoint has negative slack).
Other figures, release 1.0 then 1.1: power at TT on the workload 175.27 and
175.42 mW (leakage 0.628 and 0.632 mW, clock 3.52 and 3.58 mW); cell area
4,288.1 and 4,374.2 um2; placed cells 27,196 and 27,915, registers 3,761
and 3,817; wire length 463,648 and 478,174 um; port skew 86.5 and 91.8 ps;
clock skew 132.2 and 138.1 ps at SS. Power and IR rest on the typical-only
fakeram7_256x34 model and are estimates.

IR per rail (``make eco-ir-maps``, runs/hsr_top_visible_count_ir_*.png),
release 1.0 then 1.1: functional VDD 1.922% and 1.929%, VSS 1.439% and
1.439% (limit 2.1%); shift at 1.25 x VDD 2.220% and 2.243%, VSS 2.122% and
2.122% (limit 2.625%); the same as run 19's.

``disp_ready`` to the count flops, timed by the flow's OpenSTA session on
13_repair.odb with its SPEF and the functional SDC (not sign-off's run): the
worst setup is +13.8 ps at SS (``count[10]``) and +201.9 ps at FF; the worst
hold is +37.8 ps at FF (``count[4]``) and +105.4 ps at SS. Sign-off's worst
setup of the ECO top, +6.2 ps at SS, is release 1.0's own path class
(``u_spine/tile_beat_data[252]`` into tile 7).

Own checks on the ECO top with release 1.0's tile, the steps of ``make
eco-own-checks`` run by hand at ``9b14d72`` (reset-sim, scan-sim,
scan-capture-sim and physical-report beside the sign-off run, then
flat-timing, shift-ir and ir-maps after it): reset-sim PASS; scan-sim PASS
on both levels (chains 32 to 35 of 79, 1,247, 1,247 and 1,244 flops);
scan-capture-sim PASS (the good sequence: 0 mismatches in every tile and in
the core's 3,817 flops; the faulty one: 1,310 and 1,539 in tiles 6 and 7
and 2 in the core); physical-report PASS in every mode and corner (the
top's SLVT share 20.49%, 5,721 of 27,915 cells); flat-timing PASS in every
mode at SS and FF (func SS setup +5.4 ps flat, against +9.9 in release 1.0
and +6.3 on run 19's layout; worst flat hold +3.5 ps at FF, as before);
shift-ir PASS (figures above); ir-maps written.

Not run
-------

- A clean ``make signoff`` of one commit with the ECO, ``signoff run
  --release`` on the ECO configuration (it cannot pass while the goal on
  nets rerouted fails), ``make eco-handoff`` on the ECO top, and the tag
  ``v1.1``.
- A route that keeps ``nets_rerouted`` within its goal: 52 nets too many
  remain. Untried: giving back the released wires of the nets routed again
  only to free a pin after the kept nets' (run 25 tried both at once);
  reading where 13_repair's 913 first-iteration violations come from, since
  its route of two nets moved 356 kept wires and 183 stayed moved; and
  placing new cells where no kept M2 wire runs over them, which the count
  block's region has little room for.

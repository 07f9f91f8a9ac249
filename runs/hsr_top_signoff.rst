Routed top: sign-off and own checks
===================================

The top was rebuilt from synthesis on the flow scripts of commit 026489a, with the
tile's views written one corner a session from the routed tile
(build/hsr_tile/9_final, commit 5ba3168). Synthesis to detailed route took
about 2.5 hours on 6 threads; detailed route ended with no violation. The
tile inside it is build/hsr_tile/10_eco (runs/hsr_tile_eco.rst), whose
netlist and routing are the 9_final tile's. Every top figure rests on the
tile's Liberty views and the typical-only fakeram7_256x34 model, so all are
estimates. The own checks read the sign-off outputs of a complete run of
the same databases made just before the recorded one; they differ from it
only in the path of the tile's GDS, and the recorded run repeats their
figures below.

Sign-off (signoff run signoff/hsr_top.toml --record)
----------------------------------------------------

::

    SIGNOFF OPEN hsr_top (not signed off): 24 passed; open: ir, slack, clocks,
    electrical, levels

    slack       setup/func/SS    -88.4 ps  g_tile[3].u_tile/drain_data[60] to u_drain/drain_word[60]; 47 endpoints, -1.499 ns
    slack       hold/func/FF      -0.7 ps  u_resolver/u_depth_fifo/... to u_drain/read_data[45] SI; 2 endpoints
    slack       hold/shift/FF     -4.9 ps  reg_wdata[15] to u_regs/hold_data[15]; 7 endpoints
    slack       hold/capture/FF   -4.9 ps  the same
    electrical  slew/func/SS      27 pins over; drain_foot_west_50/A 0.458 ns (at most 0.32)
    electrical  port_buffers      36 ports meet logic with no buffer: scan_out[0] ...
    clocks      slew/func/TT      66.84 ps (at most 60) at u_drain/drain_word[44] CLK; 2 pins
    ir          drop/VDD          3.25% (at most 2.1), at clkbuf_4_15__f_core_clk_regs (170.7, 60.2)
    ir          drop/VSS          2.69% (at most 2.1), at u_drain/u_plane_bank1_view0/u_ram (165.5, 25.0)

Passed: placement, size, design, structure, grid, equiv, crossings, bench,
macros, coverage, power, parasitics, corners, routing, gatesim, LVS, DRC
(4,359 s), exceptions, constrained, sdc, rtl, mutants and goals. Per mode
and corner in runs/hsr_top_signoff_summary.txt: setup fails only in func at
SS; capture setup at SS is +34.5 ps.

What the misses come from
-------------------------

* Setup. The flow's last report gave +58.3 ps on the same database. It
  loads the slow and fast corners in one session. With the slow corner
  alone (and the sign-off's functional constraints) the same path reads
  -88.4 ps: tile 3's ``drain_data[60]`` at 0.780 ns, the west column's two
  buffers and OR4 (0.35 ns), then four repeaters to the merge (0.38 ns),
  against a capture clock at 1.458 ns. The repair never saw the miss. The
  next run repairs setup in a slow-only session.
* Capture, ``scan_en`` to ``scan_out``. The first run of the top's sign-off
  failed 24 ports by up to 0.419 ns: the port-to-port path (0.17 ns) was
  timed from scan_clk0's mean register arrival (0.67 ns at SS) to the
  scan_out ports of clock copies 1 to 3, whose budget counts from a clock
  with no latency, since no top register is on them. In capture the tester
  strobes no scan output and every scan_out is held at 0; the rise of
  scan_en that opens the gates is followed by a shift-mode strobe one shift
  cycle later. The capture constraints now carry a false path from scan_en
  to scan_out with that reason.
* Structure and crossings. The first run also failed on eight constant
  reg_rdata bits and eight unread reg_wdata bits (31 to 24, wider than any
  register) and on 710 unlisted crossings. The configuration now lists both
  the bits and the crossings: the handshake synchronizers, both reset
  synchronizers and the held register data, qualified by the synchronized
  handshake. Both checks then pass.
* IR. The top's grid is the first pass's. Both worst points lie in the
  south-east corner, over the drain and the plane bank.

Own checks
----------

::

    FLAT func SS     setup flat -111.3  top -88.4  tile +9.9 ps; worst u_spine/tile_rst -> g_tile[3] drain
    FLAT func FF     hold  flat -0.7    top -0.7   tile +0.8 ps
    FLAT shift FF    hold  flat -11.6   top -4.2   tile +6.5 ps; reg_wdata[15] -> u_regs/hold_data[15]
    FLAT capture FF  hold  flat -34.2   top -11.6  tile +0.8 ps; the same path; flat TNS -2.54 ns
    FLAT shift SS    setup flat +210.6, hold +13.0 ps                         PASS
    FLAT capture SS  not finished in this pass
    SHIFT_IR hsr_tile  VDD 1.017 mV 0.161%   VSS 1.166 mV 0.185%   limit 2.362 mV   PASS
    SHIFT_IR hsr_top   VDD 27.52 mV 4.368%   VSS 19.41 mV 3.082%   limit 16.54 mV   FAIL
    SCAN SIM  36 chains, 1,750 shift cycles on the final netlists   PASS
    PHYSICAL hsr_tile  utilization 64.7% (60% -3/+5) FAIL; aspect 1.400; SLVT 22.4%; chains 4 x 1,682
    PHYSICAL hsr_top   SLVT 19.7%; 3,761 top flops all chained; outline 204.1 x 567.0 um

Clock tree (make physical-report, func, SS): the top's clk registers land
at 628.6 / 650.3 / 674.7 ps (min / mean / max), skew 46.1 ps; reg_clk at
689.0 ps. Each tile's flops land, by its view's 256.8 ps insertion, 122.7 ps
(tiles 0 and 1) to 13.8 ps (tile 6) before the top's clk mean: the tree
reaches tiles 0 and 1 about 100 ps earlier than the other six.

Tile ECO stage
==============

The tile's last stage (make tile-eco, flow/common/eco.tcl) works on the
routed 9_final database. In this pass it was run on the 9_final made by the
scripts of commit 5ba3168, whose four port buffers had their supply pins on
no net, and whose ``scan_en`` net reached 53 SE pins at 0.386 ns slew.

Supply pins
-----------

A cell that odb creates after the grid gets nothing from the grid's
connection rules. flow/common/port_buffers.tcl now ties a new port buffer's
VDD and VSS when it makes it, and ``tie_supply_pins`` ties any instance's
supply pin left on no net (it clears a dont-touch mark around the
connection, which odb otherwise refuses: ODB-0369). On the routed tile::

    SUPPLY PINS tied: 8

The grid check then passes, and the drop analysis runs.

Routed repair (ECO_REPAIR=1), not finished
------------------------------------------

The repair half of the stage repairs slew (``repair_design``, 10% margin)
and hold (3 ps margin) on the routed parasitics, places only the new cells
(unchanged cells locked, two sites of padding around each new one), and
routes again the nets whose pins moved or changed. What was seen, run by
run:

1. Incremental global route with no track reserve: GRT-0116 (congestion),
   199 nets to route again. The stage now sets the flow's layers and reserve
   and takes the incremental route's congestion as a report, since only
   the detailed router's violations count.
2. One buffer on the ``scan_en`` net (1 slew violation), 41 hold cells at
   3 ps margin, 84 nets: detailed route stopped in its first pass with
   DRT-1231 (no access point) on
   ``g_evaluator[5].u_evaluator/g_pass[0].depth_q[15]$_DFF_P_/SE``, a pin of
   a net that had kept its wires. ``pin_access`` alone, on the same
   database, found access points for every pin.
3. With that net listed in flow/hsr_tile/eco_reroute.txt: DRT-1231 on
   ``u_tile_in/beat0_chain[161]$_DFF_P_/SE``, another SE pin of the
   scan-enable tree.
4. With the whole scan-enable tree routed again (189 nets, 7,178 pins, 271
   nets in all): no DRT-1231. The first pass took 30 minutes and left 916
   violations. The run was stopped after 2 hours 8 minutes, still in
   detailed route, to leave time for sign-off. The router's log is written
   in 4 kB blocks, so the later passes' counts were not visible.

An SLVT swap of the one BUFx10 that drives the 53 pins (80 loads), which
needs no routing, brought the worst slew from 0.386 to 0.375 ns only: the
net's wire dominates, so a new buffer is needed.

State
-----

The signed-off tile of this pass is the stage run with ECO_REPAIR=0 (the
Makefile's default): supply pins tied, nothing else changed. Its timing is
the routed tile's: setup +9.9 ps func SS, hold +0.5 ps in the flow's
two-corner report. The ``scan_en`` slew remains open (signoff/pending).

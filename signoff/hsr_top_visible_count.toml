# Release 1.1: the visible pixel-view count, added by a functional ECO on release 1.0's routed top
include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_common.toml"]
design = "designs/hsr_top_visible_count.json"

[files]
synth = "build/eco/hsr_top/1_synth.v"
odb = "build/eco/hsr_top/13_repair.odb"
gds = "build/eco/hsr_top/13_repair.gds"

# CLOCK-DOMAIN CROSSINGS
# clk and reg_clk are asynchronous in func (architecture, register port). The register handshake
# is four-phase: request into the core and acknowledge back each pass a two-flop synchronizer,
# and the held address, data and read data are stable while the synchronized handshake that
# qualifies them is up (Interface, Registers).
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.request"]
reason = "four-phase register handshake: request and acknowledge each enter a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset_sync.u_sync.meta"]
reason = "asynchronous register-port reset, synchronized in reg_clk and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.meta"]
reason = "asynchronous core reset, synchronized in clk and then used as a synchronous reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
to = ["u_regs.reg_rdata"]
reason = "read data is held in the core until the port takes it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_data", "u_regs.hold_write"]
to = ["u_regs.clear_depth", "u_regs.depth_func", "u_regs.view_offset0", "u_regs.view_offset1", "u_visible_count.count"]
reason = "write data and direction are held in the register domain while the request is up; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_address"]
to = ["u_regs.clear_depth", "u_regs.core_read_data", "u_regs.depth_func", "u_regs.view_offset0", "u_regs.view_offset1", "u_visible_count.count"]
reason = "the address is held in the register domain while the request is up; the core decodes it on the synchronized request"

# FROZEN RELEASE
# Release 1.0's routed top is the start. Only the tie-low cell that drove reg_rdata[31:24]
# through its port buffers goes, since those bits now come from the new flops.
[frozen]
start = "build/hsr_top/11_vt.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_regs/_1042_"]
reason = "u_regs/_1042_ is the tie-low cell that drove reg_rdata[31:24]; the new reg_rdata flops drive those port buffers now"

# ECO BOUNDS
# The patched top synthesizes to 20,157 cells against release 1.0's 19,585, 572 more. The ECO
# may add at most twice that, moves no released cell, and reroutes at most as many nets as it
# may add cells.
[[goal]]
figure = "cells_added"
max = 1144

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1144

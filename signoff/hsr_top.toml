include = ["signoff/hsr_top.limits.toml", "signoff/hsr_top_common.toml"]
design = "designs/hsr_top.json"

[files]
synth = "build/hsr_top/1_synth.v"
odb = "build/hsr_top/11_vt.odb"
gds = "build/hsr_top/11_vt.gds"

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
reason = "the core loads read data only in the cycle in which it raises acknowledge, and neither loads it again nor drops acknowledge, a core reset included, until the request falls, which follows the port taking it on the synchronized acknowledge"

# Synthesis names the held write data after the output it also drives, count_value.
[[crossing]]
scheme = "qualified"
from = ["u_regs.count_value", "u_regs.hold_write"]
to = ["u_regs.clear_depth", "u_regs.depth_func", "u_regs.view_offset0", "u_regs.view_offset1", "u_visible_count.count"]
reason = "write data and direction are held in the register domain while the request is up; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_address"]
to = ["u_regs.clear_depth", "u_regs.core_read_data", "u_regs.depth_func", "u_regs.view_offset0", "u_regs.view_offset1", "u_visible_count.count"]
reason = "the address is held in the register domain while the request is up; the core decodes it on the synchronized request"

# PLANTED FAULTS OF THE OWN CHECKS
# A fault's copy holds only the report of a sign-off run, so flat timing is pointed at the final
# stages' netlists and SPEF, which carry the same netlists and extracted values as the sign-off
# runs' own.

# One spine wire of tile_rst with ten times its extracted capacitance in the top's SPEF
[[fault]]
name = "flat_timing_spine_cap"
build = "python3 signoff/faults/scale_net_cap.py build/hsr_top/11_vt.spef spine_repeater_294_3_out 10"
command = "FLAT_TOP_NETLIST=build/hsr_top/11_vt.v FLAT_TOP_SPEF=build/hsr_top/11_vt.spef FLAT_TILE_NETLIST=build/hsr_tile/10_eco.v FLAT_TILE_SPEF=build/hsr_tile/10_eco.spef make flat-timing"
says = "FLAT FAIL setup_wns"
needs = ["build/hsr_top/11_vt.v", "build/hsr_top/11_vt.spef", "build/hsr_tile/10_eco.v", "build/hsr_tile/10_eco.spef"]
release = true

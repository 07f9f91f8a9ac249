include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

[files]
synth = "build/hsr_tile/1_synth.v"
odb = "build/hsr_tile/10_eco.odb"
gds = "build/hsr_tile/10_eco.gds"

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan_en drives the scan flops and the clock gates' test enables once the chains are stitched, and is low in functional mode"

[[inserted]]
hold = { "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis, so scan_in and scan_out only reach flops in the final netlist"

[[mode]]
name = "func"
sdc = ["constraints/hsr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hsr_tile_capture.sdc"]

# PORT BUDGETS
# Derived from the top's floorplan: the spine register and the channel wire take 300 ps before
# the tile's inputs, the side strips and the OR chain 500 ps after its outputs, and the scan
# pins the top's 1.0 ns scan budget plus 200 ps of wire to the upper rows.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["beat_*", "rst", "tile_id*"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["drain_*", "token"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# PLANTED FAULTS OF THE OWN CHECKS
# A make whose target depends on a database is given -o on it, so that it cannot rebuild a flow
# stage in the copy, and needs names the built files that the copy must hold.

# The drain sequencer's active flop without its reset
[[fault]]
name = "reset_sim_drain_active"
patch = "signoff/faults/tile_drain_active_unreset.patch"
command = "make reset-sim"
says = "FAIL hsr_tile: drain_valid unknown in"

# The placed tile's token pin on the west edge
[[fault]]
name = "floorplan_token_pin"
build = "openroad -no_splash -exit -threads 1 signoff/faults/tile_token_pin_west.tcl"
command = "make -o build/hsr_tile/5_place.odb NUM_CORES=2 tile-check"
says = "FLOORPLAN FAIL pin token is not on the right edge"
needs = ["build/hsr_tile/5_place.odb"]

# A drain buffer clock gate of the routed tile with its test enable on the functional enable
[[fault]]
name = "scan_sim_gate_enable"
build = "openroad -no_splash -exit -threads 1 signoff/faults/tile_gate_test_enable.tcl"
command = "make -o build/hsr_tile/10_eco.odb -o build/hsr_top/11_vt.odb scan-sim"
says = "X at scan_out after flush"
needs = ["build/hsr_tile/10_eco.odb", "build/hsr_top/11_vt.odb"]
release = true

# 2,500 RVT cells of the routed tile swapped to SLVT
[[fault]]
name = "physical_report_slvt"
build = "openroad -no_splash -exit -threads 1 signoff/faults/tile_slvt_swap.tcl"
command = "make -o build/hsr_tile/10_eco.odb -o build/hsr_top/11_vt.odb physical-report"
says = "PHYSICAL FAIL SLVT share"
needs = ["build/hsr_tile/10_eco.odb", "build/hsr_tile/10_eco.spef", "build/hsr_top/11_vt.odb", "build/hsr_top/11_vt.spef"]
release = true

# The tile's shift trace with its timescale cut from 1 ps to 100 fs, ten times the activity
[[fault]]
name = "shift_ir_trace_timescale"
build = "sed -i '/timescale/{n;s/1ps/100fs/}' build/scan_sim/hsr_tile_shift.vcd"
command = "make -o build/hsr_tile/10_eco.odb -o build/hsr_top/11_vt.odb shift-ir"
says = "SHIFT_IR FAIL VDD drop"
needs = ["build/hsr_tile/10_eco.odb", "build/hsr_tile/10_eco.spef", "build/hsr_top/11_vt.odb", "build/hsr_top/11_vt.spef",
         "build/scan_sim/hsr_tile_shift.vcd", "build/scan_sim/hsr_top_shift.vcd"]
release = true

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

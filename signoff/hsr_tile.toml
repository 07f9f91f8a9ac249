include = "signoff/hsr_tile.limits.toml"
design = "designs/hsr_tile.json"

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

include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { test_mode = 0, scan_en = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and the bench holds test_mode, scan_en and scan_in at 0"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hsr_top_capture.sdc"]

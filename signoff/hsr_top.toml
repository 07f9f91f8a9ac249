include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"

# The four scan clock copies are one test clock at fixed phases, 625 ps apart in shift.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/hsr_top/1_synth.v"
odb = "build/hsr_top/9_final.odb"
gds = "build/hsr_top/9_final.gds"

[[macro]]
name = "fakeram7_256x34"

# Views of the routed tile, written by flow/hsr_top/tile_views.tcl
[[macro]]
name = "hsr_tile"
lef = "build/hsr_top/views/hsr_tile.lef"
gds = "build/hsr_tile/9_final.gds"
lib = { slow = "build/hsr_top/views/hsr_tile_ss.lib", typical = "build/hsr_top/views/hsr_tile_tt.lib", fast = "build/hsr_top/views/hsr_tile_ff.lib" }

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

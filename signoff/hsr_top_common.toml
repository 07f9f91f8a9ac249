# The four scan clock copies are one test clock at fixed phases, 625 ps apart in shift.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[[macro]]
name = "fakeram7_256x34"

# Views of the routed tile, written by flow/hsr_top/tile_views.tcl
[[macro]]
name = "hsr_tile"
lef = "build/hsr_top/views/hsr_tile.lef"
gds = "build/hsr_tile/10_eco.gds"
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

# SUPPLY BUMPS
# Feed points on the M9 straps under each 16 um bump pad, three along the strap where it runs
# under the pad. Written by scripts/bump_sources.py from the top's 3_pdn.odb.
[power]
sources.VDD = [["M9", 12.5, 12.5], ["M9", 12.5, 18.5], ["M9", 12.5, 56.5], ["M9", 12.5, 62.5], ["M9", 12.5, 68.5], ["M9", 12.5, 106.5], ["M9", 12.5, 112.5], ["M9", 12.5, 118.5], ["M9", 12.5, 156.5], ["M9", 12.5, 162.5], ["M9", 12.5, 168.5], ["M9", 12.5, 206.5], ["M9", 12.5, 212.5], ["M9", 12.5, 218.5], ["M9", 12.5, 256.5], ["M9", 12.5, 262.5], ["M9", 12.5, 268.5], ["M9", 12.5, 306.5], ["M9", 12.5, 312.5], ["M9", 12.5, 318.5], ["M9", 12.5, 356.5], ["M9", 12.5, 362.5], ["M9", 12.5, 368.5], ["M9", 12.5, 406.5], ["M9", 12.5, 412.5], ["M9", 12.5, 418.5], ["M9", 12.5, 456.5], ["M9", 12.5, 462.5], ["M9", 12.5, 468.5], ["M9", 12.5, 506.5], ["M9", 12.5, 512.5], ["M9", 12.5, 518.5], ["M9", 12.5, 556.5], ["M9", 12.5, 562.5], ["M9", 62.5, 12.5], ["M9", 62.5, 18.5], ["M9", 62.5, 56.5], ["M9", 62.5, 62.5], ["M9", 62.5, 68.5], ["M9", 62.5, 106.5], ["M9", 62.5, 112.5], ["M9", 62.5, 118.5], ["M9", 62.5, 156.5], ["M9", 62.5, 162.5], ["M9", 62.5, 168.5], ["M9", 62.5, 206.5], ["M9", 62.5, 212.5], ["M9", 62.5, 218.5], ["M9", 62.5, 256.5], ["M9", 62.5, 262.5], ["M9", 62.5, 268.5], ["M9", 62.5, 306.5], ["M9", 62.5, 312.5], ["M9", 62.5, 318.5], ["M9", 62.5, 356.5], ["M9", 62.5, 362.5], ["M9", 62.5, 368.5], ["M9", 62.5, 406.5], ["M9", 62.5, 412.5], ["M9", 62.5, 418.5], ["M9", 62.5, 456.5], ["M9", 62.5, 462.5], ["M9", 62.5, 468.5], ["M9", 62.5, 506.5], ["M9", 62.5, 512.5], ["M9", 62.5, 518.5], ["M9", 62.5, 556.5], ["M9", 62.5, 562.5], ["M9", 112.5, 12.5], ["M9", 112.5, 18.5], ["M9", 112.5, 56.5], ["M9", 112.5, 62.5], ["M9", 112.5, 68.5], ["M9", 112.5, 106.5], ["M9", 112.5, 112.5], ["M9", 112.5, 118.5], ["M9", 112.5, 156.5], ["M9", 112.5, 162.5], ["M9", 112.5, 168.5], ["M9", 112.5, 206.5], ["M9", 112.5, 212.5], ["M9", 112.5, 218.5], ["M9", 112.5, 256.5], ["M9", 112.5, 262.5], ["M9", 112.5, 268.5], ["M9", 112.5, 306.5], ["M9", 112.5, 312.5], ["M9", 112.5, 318.5], ["M9", 112.5, 356.5], ["M9", 112.5, 362.5], ["M9", 112.5, 368.5], ["M9", 112.5, 406.5], ["M9", 112.5, 412.5], ["M9", 112.5, 418.5], ["M9", 112.5, 456.5], ["M9", 112.5, 462.5], ["M9", 112.5, 468.5], ["M9", 112.5, 506.5], ["M9", 112.5, 512.5], ["M9", 112.5, 518.5], ["M9", 112.5, 556.5], ["M9", 112.5, 562.5], ["M9", 162.5, 12.5], ["M9", 162.5, 18.5], ["M9", 162.5, 56.5], ["M9", 162.5, 62.5], ["M9", 162.5, 68.5], ["M9", 162.5, 106.5], ["M9", 162.5, 112.5], ["M9", 162.5, 118.5], ["M9", 162.5, 156.5], ["M9", 162.5, 162.5], ["M9", 162.5, 168.5], ["M9", 162.5, 206.5], ["M9", 162.5, 212.5], ["M9", 162.5, 218.5], ["M9", 162.5, 256.5], ["M9", 162.5, 262.5], ["M9", 162.5, 268.5], ["M9", 162.5, 306.5], ["M9", 162.5, 312.5], ["M9", 162.5, 318.5], ["M9", 162.5, 356.5], ["M9", 162.5, 362.5], ["M9", 162.5, 368.5], ["M9", 162.5, 406.5], ["M9", 162.5, 412.5], ["M9", 162.5, 418.5], ["M9", 162.5, 456.5], ["M9", 162.5, 462.5], ["M9", 162.5, 468.5], ["M9", 162.5, 506.5], ["M9", 162.5, 512.5], ["M9", 162.5, 518.5], ["M9", 162.5, 556.5], ["M9", 162.5, 562.5]]
sources.VSS = [["M9", 37.5, 31.5], ["M9", 37.5, 37.5], ["M9", 37.5, 43.5], ["M9", 37.5, 81.5], ["M9", 37.5, 87.5], ["M9", 37.5, 93.5], ["M9", 37.5, 131.5], ["M9", 37.5, 137.5], ["M9", 37.5, 143.5], ["M9", 37.5, 181.5], ["M9", 37.5, 187.5], ["M9", 37.5, 193.5], ["M9", 37.5, 231.5], ["M9", 37.5, 237.5], ["M9", 37.5, 243.5], ["M9", 37.5, 281.5], ["M9", 37.5, 287.5], ["M9", 37.5, 293.5], ["M9", 37.5, 331.5], ["M9", 37.5, 337.5], ["M9", 37.5, 343.5], ["M9", 37.5, 381.5], ["M9", 37.5, 387.5], ["M9", 37.5, 393.5], ["M9", 37.5, 431.5], ["M9", 37.5, 437.5], ["M9", 37.5, 443.5], ["M9", 37.5, 481.5], ["M9", 37.5, 487.5], ["M9", 37.5, 493.5], ["M9", 37.5, 531.5], ["M9", 37.5, 537.5], ["M9", 87.5, 31.5], ["M9", 87.5, 37.5], ["M9", 87.5, 43.5], ["M9", 87.5, 81.5], ["M9", 87.5, 87.5], ["M9", 87.5, 93.5], ["M9", 87.5, 131.5], ["M9", 87.5, 137.5], ["M9", 87.5, 143.5], ["M9", 87.5, 181.5], ["M9", 87.5, 187.5], ["M9", 87.5, 193.5], ["M9", 87.5, 231.5], ["M9", 87.5, 237.5], ["M9", 87.5, 243.5], ["M9", 87.5, 281.5], ["M9", 87.5, 287.5], ["M9", 87.5, 293.5], ["M9", 87.5, 331.5], ["M9", 87.5, 337.5], ["M9", 87.5, 343.5], ["M9", 87.5, 381.5], ["M9", 87.5, 387.5], ["M9", 87.5, 393.5], ["M9", 87.5, 431.5], ["M9", 87.5, 437.5], ["M9", 87.5, 443.5], ["M9", 87.5, 481.5], ["M9", 87.5, 487.5], ["M9", 87.5, 493.5], ["M9", 87.5, 531.5], ["M9", 87.5, 537.5], ["M9", 137.5, 31.5], ["M9", 137.5, 37.5], ["M9", 137.5, 43.5], ["M9", 137.5, 81.5], ["M9", 137.5, 87.5], ["M9", 137.5, 93.5], ["M9", 137.5, 131.5], ["M9", 137.5, 137.5], ["M9", 137.5, 143.5], ["M9", 137.5, 181.5], ["M9", 137.5, 187.5], ["M9", 137.5, 193.5], ["M9", 137.5, 231.5], ["M9", 137.5, 237.5], ["M9", 137.5, 243.5], ["M9", 137.5, 281.5], ["M9", 137.5, 287.5], ["M9", 137.5, 293.5], ["M9", 137.5, 331.5], ["M9", 137.5, 337.5], ["M9", 137.5, 343.5], ["M9", 137.5, 381.5], ["M9", 137.5, 387.5], ["M9", 137.5, 393.5], ["M9", 137.5, 431.5], ["M9", 137.5, 437.5], ["M9", 137.5, 443.5], ["M9", 137.5, 481.5], ["M9", 137.5, 487.5], ["M9", 137.5, 493.5], ["M9", 137.5, 531.5], ["M9", 137.5, 537.5], ["M9", 187.5, 31.5], ["M9", 187.5, 37.5], ["M9", 187.5, 43.5], ["M9", 187.5, 81.5], ["M9", 187.5, 87.5], ["M9", 187.5, 93.5], ["M9", 187.5, 131.5], ["M9", 187.5, 137.5], ["M9", 187.5, 143.5], ["M9", 187.5, 181.5], ["M9", 187.5, 187.5], ["M9", 187.5, 193.5], ["M9", 187.5, 231.5], ["M9", 187.5, 237.5], ["M9", 187.5, 243.5], ["M9", 187.5, 281.5], ["M9", 187.5, 287.5], ["M9", 187.5, 293.5], ["M9", 187.5, 331.5], ["M9", 187.5, 337.5], ["M9", 187.5, 343.5], ["M9", 187.5, 381.5], ["M9", 187.5, 387.5], ["M9", 187.5, 393.5], ["M9", 187.5, 431.5], ["M9", 187.5, 437.5], ["M9", 187.5, 443.5], ["M9", 187.5, 481.5], ["M9", 187.5, 487.5], ["M9", 187.5, 493.5], ["M9", 187.5, 531.5], ["M9", 187.5, 537.5]]

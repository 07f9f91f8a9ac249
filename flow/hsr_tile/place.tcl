source $::env(FLOW_DIR)/../common/open.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
source $::env(FLOW_DIR)/../common/report.tcl
open_stage 4_scan.odb
load_timing $::env(SDC)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
set lengths [stitch_chains $::env(SCAN_CHAINS) 5.4]
puts "SCAN chains of [join $lengths {, }] flops"

# REPAIR
estimate_parasitics -placement
repair_design
# Slew repair strings the scan_en buffers in series (about 950 ps against 806 ps here), and
# timing repair on the worst path brings it back within the cycle.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 0 -skip_pin_swap
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/5_place_worst_paths.txt w]
puts $file $worst
close $file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/5_place_checks.txt

write_db $build/5_place.odb

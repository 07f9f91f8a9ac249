source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
read_db $::env(TOP_BUILD)/5_place.odb
read_libraries
set mode $::env(TOP_MODE)
read_sdc $::env(PROJECT_ROOT)/constraints/hsr_top_$mode.sdc
set_wire_estimates
estimate_parasitics -placement

set report $::env(TOP_BUILD)/reports/5_place_$mode.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 1 -digits 1 >> $report

# SPINE AND DRAIN
set spine_pins {}
set drain_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hsr_tile" *]] {
  switch -glob [get_property $pin lib_pin_name] {
    rst -
    beat_* { lappend spine_pins $pin }
    drain_* -
    token { lappend drain_pins $pin }
  }
}
report_checks -path_delay max -to $spine_pins -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -to $spine_pins -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from $drain_pins -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -from $drain_pins -fields {slew cap fanout} -digits 1 >> $report

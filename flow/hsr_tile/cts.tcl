source $::env(FLOW_DIR)/../common/open.tcl
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
open_stage 5_place.odb
load_timing $::env(SDC)

# CLOCK TREE
# The platform estimates clock wire at 51 ohm/um, which is M2. The tree is routed on M5 and
# up, so it is estimated as M5, and built of BUFx12 in the flops' own LVT.
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L}
estimate_parasitics -placement
detailed_placement

# SCAN CHAINS IN CLOCK-LEAF ORDER
# The chains were stitched by location before the tree; now that each flop has its leaf, they
# are walked leaf by leaf, so that few scan hops carry skew into hold repair.
set crossings [restitch_by_leaf $::env(SCAN_CHAINS)]
puts "SCAN chains stitched again by clock leaf: [join $crossings {, }] hops between leaves"
global_connect

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, so the SDC is read again now that the
# tree gives the registers their latency.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/reports/6_cts_hold_before.txt
write_db $build/6_cts_tree.odb

# REPAIR
# Hold is repaired with HOLD_MARGIN beyond the uncertainty (config.mk gives its reason).
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_design_area
report_clock_skew -setup -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/6_cts_worst_paths.txt w]
puts $file $worst
close $file
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $reports/6_cts_hold.txt

write_db $build/6_cts.odb

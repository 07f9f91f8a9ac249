source $::env(LEVEL_OPEN)
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/port_buffers.tcl
open_stage $::env(STAGE_IN)
set ::clock_tree_built 1
load_timing $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# PORT BUFFERS
# They go in before the first route, since the router has no record of nets made after it, and
# are kept from the repairs below, whose unbuffering took four of them off in the last run.
buffer_input_ports
buffer_output_ports
set port_buffers [get_cells -quiet port_buffer_*]
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
detailed_placement

# GLOBAL ROUTE
# Each level gives its own track reserve (config.mk for the tile, rules.mk for the top). The
# tile's M2 also carries the pin access of every cell, so it keeps half its tracks free.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUSTMENT_M2)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $build/reports
file mkdir $reports
pin_access
global_route -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# Sign-off reads slew on extracted wires, which came out above these estimates: the tile's
# scan_en tree read 0.386 ns at SS against the 0.32 ns limit after a repair without margin
# (runs/hsr_tile_eco.rst), and 27 of the top's pins were over it. The margin asks for 20% less.
estimate_parasitics -global_routing
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_design.rpt
# Margins in ps: 5 unless the level sets its own (SETUP_MARGIN, HOLD_MARGIN).
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_timing.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/7_grt_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/7_grt_worst_paths.txt w]
puts $file $worst
close $file

write_db $build/7_grt.odb

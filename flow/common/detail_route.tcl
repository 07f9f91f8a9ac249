source $::env(LEVEL_OPEN)
open_stage 7_grt.odb
set ::clock_tree_built 1
load_timing $::env(SDC)
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set reports $build/reports
set route_args [list -output_drc $reports/8_route_drc.rpt -output_maze $build/logs/8_route_maze.log \
  -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Each repair round places diodes and routes again, up to five rounds.
set round 0
while {[check_antennas] && $round < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/8_route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area

write_db $build/8_route.odb

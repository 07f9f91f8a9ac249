source $::env(LEVEL_OPEN)
source $::env(FLOW_DIR)/../common/report.tcl
source $::env(FLOW_DIR)/../common/port_buffers.tcl
open_stage 9_final.odb
set ::clock_tree_built 1
load_timing $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/9_final.spef
set block [ord::get_db_block]
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

buffer_input_ports

# REPAIR
# Only what the routed parasitics still show is repaired, with 3 ps to spare, so that few
# cells move and few nets are routed again.
global_route -start_incremental
repair_timing -hold -hold_margin 3 -setup_margin 0
detailed_placement

# Wires of every net whose pins moved or changed are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $touched] nets to route again"
global_route -end_incremental
set reports $build/reports
if {[dict size $touched]} {
  detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# FILL AND OUTPUTS
set fill_cells {}
foreach vt {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect
write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/10_eco.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_vt_share

source $::env(LEVEL_OPEN)
source $::env(FLOW_DIR)/../common/report.tcl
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

# PORT BUFFERS
# Timing repair took the buffer off some input ports, and sign-off wants one at every port that
# switches. A BUFx4 goes back at the pin of each input whose net reaches more than one buffer.
set index 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} continue
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} continue
  set name port_buffer_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set buffered [odb::dbNet_create $block ${name}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "ECO buffer on [$bterm getName] for [llength $loads] loads"
  incr index
}

# REPAIR
global_route -start_incremental
repair_timing -hold -hold_margin 5 -setup_margin 0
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
detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter 64 -verbose 1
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

source $::env(PROJECT_ROOT)/flow/hsr_top/open.tcl
source $::env(PROJECT_ROOT)/flow/common/report.tcl
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
source $::env(PROJECT_ROOT)/eco/procs.tcl
set out $::env(ECO_OUT)
read_db $out/12_count.odb
read_corner_libraries
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
take_snapshot

# EXTRACTED TIMING
set ::clock_tree_built 1
load_timing $::env(SDC) $out/12_count.spef
set_propagated_clock [all_clocks]
puts "ECO timing of the routed ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# What the ECO made may change; every released cell and net stays as it is.
set new_cells {}
set handle [open $out/12_count_new.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "cell"} {
    dict set new_cells [lindex $line 1] 1
  }
}
close $handle

# THRESHOLD SWAP
# A new cell on a path short of the setup margin takes the next faster threshold of the same
# footprint, so that its wires stay as they are. Hold cells keep theirs.
proc faster_master {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
set swapped 0
set resized_by_swap {}
for {set round 0} {$round < 4} {incr round} {
  set round_swaps 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 100] {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![dict exists $new_cells [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} continue
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq "NULL" || $faster eq ""} continue
      puts "SWAP [$inst getName] [[$inst getMaster] getName] -> [$faster getName]"
      $inst swapMaster $faster
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  if {!$round_swaps} break
}
puts "ECO $swapped cells swapped to a faster threshold"

# The swapped cells keep their places and wires, and stay locked from here on. The global
# route's incremental mode starts after the swaps: a swap under it stops in its callback.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] place master
    dict set before_cells $name [list $place [[$inst getMaster] getName]]
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized_by_swap "$name $master -> [[$inst getMaster] getName]"
    }
  }
}
start_incremental_route

# HOLD
# What hold still misses by the routed ECO's margin gets delay cells in front of the missing
# pins, and those nets are routed again. The nets that release 1.0 routed and the ECO left as
# they were are kept. Hold repair only inserts cells; a released cell that it resized would
# stop the stage below.
set touched {}
set handle [open $out/reports/12_count_changes.txt]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "REROUTED"} {
    dict set touched [lindex $line 1] 1
  }
}
close $handle
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_before < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && ![dict exists $new_cells $name]
      && [lindex [dict get $before_cells $name] 1] ne [[$inst getMaster] getName]} {
    error "hold repair resized the released cell $name"
  }
}
puts "ECO timing after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    lappend repaired $inst
  }
}
puts "ECO repair added [llength $repaired] cells"
index_fill
if {[llength $repaired]} {
  make_room $repaired
  legalize
}
tie_supply_pins
global_connect

# ROUTE AND OUTPUTS
# With only threshold swaps, no net changes and the route is kept.
set rerouted [route_changed 13_repair]
fill_and_write 13_repair $rerouted
set file [open $out/reports/13_repair_changes.txt a]
foreach item $resized_by_swap {
  puts $file "RESIZED $item"
}
close $file

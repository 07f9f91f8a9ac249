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
# Cells that the repair below adds are routed in by the incremental global route.
start_incremental_route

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
# Names are read as written: a list reading would take the escapes out of them.
foreach line [split [read $handle] \n] {
  if {[regexp {^cell (.+)$} $line -> name]} {
    dict set new_cells $name 1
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
  if {[regexp {^REROUTED (.+)$} $line -> name]} {
    dict set touched $name 1
  }
}
close $handle
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# Slew on the new nets, now extracted: the pre-route stage saw no wire on them. On the routed
# ECO of the run recorded, u_regs/eco_read_count (an AND3x1 into all 32 bits of the read mux,
# across u_regs) gave 362 ps of slew against the limit of 320 ps. A BUFx4 at the loads' centre
# takes them over. (repair_design, with every cell kept from resizing, stopped with RSZ-3006 on
# that net.)
set select_net [find_net u_regs/eco_read_count]
set driver_pin [driver $select_net]
set loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$select_net getITerms] {
  if {$iterm eq $driver_pin} continue
  lappend loads $iterm
  lassign [location [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set count [llength $loads]
set buffer [add_cell BUFx4_ASAP7_75t_R u_regs/eco_read_count_buffer \
  [list A $select_net Y u_regs/eco_read_count_buffered] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set buffered_net [find_net u_regs/eco_read_count_buffered]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $buffered_net
}
puts "ECO [$buffer getName] drives the $count loads of [$select_net getName]"
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $out/12_count.spef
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
    error "repair resized the released cell $name"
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
  # Cells swapped to another threshold keep their place and routed pins: locked here, since the
  # legalizer moves only what it finds unlocked and a swapped cell's master changed.
  set swapped_cells {}
  foreach item $resized_by_swap {
    set inst [$block findInst [lindex [split $item " "] 0]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend swapped_cells $inst
    }
  }
  make_room $repaired
  legalize
  foreach inst $swapped_cells {
    $inst setPlacementStatus PLACED
  }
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

set root [file dirname [file dirname [file normalize [info script]]]]
set platform /opt/orfs/flow/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc stop {message} {
  puts "SHIFT_IR FAIL $message"
  exit 1
}

set database [setting IR_DB ""]
if {$database eq "" || ![file readable $database]} { stop "IR_DB '$database' cannot be read" }
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {hsr_tile hsr_top}} { stop "$database holds $level, not hsr_tile or hsr_top" }

set output [setting IR_OUT $root/build/shift_ir]
set sdc [setting IR_SDC $root/constraints/${level}_shift.sdc]
set vcd [setting IR_VCD $root/build/scan_sim/${level}_shift.vcd]
set scope [setting IR_VCD_SCOPE scan_shift_tb/dut]
set spef [setting IR_SPEF ""]
file mkdir $output

# LIMITS
# The static limit is 3% of the 0.63 V supply at 1.25 times the workload's power, which is 2.4%
# at the workload's power. The levels share that as 2.1% for the top and 0.3% for the tile, so
# at the scaled power each share grows by the same 1.25.
set scale 1.25
set supply 0.63
set share [dict get {hsr_top 2.1 hsr_tile 0.3} $level]
set limit_pct [expr {$share * $scale}]
set limit_mv [expr {10.0 * $limit_pct * $supply}]

# LIBRARIES
# Power is taken at the typical corner, which draws more than the slow one, and turned into
# current at the slow corner's 0.63 V, so that both choices err towards more drop.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                   OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
if {$level eq "hsr_top"} {
  read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
}

# CONSTRAINTS AND PARASITICS
if {![file readable $sdc]} { stop "$sdc cannot be read" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, and the solver stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
if {$spef ne ""} {
  if {![file readable $spef]} { stop "$spef cannot be read" }
  read_spef $spef
  set wires "parasitics from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set wires "parasitics estimated from placement"
}

# ACTIVITY
# Until the scan shift simulation has written its trace, every flop output and data input
# toggles in half the shift cycles, as random scan data does, and the logic behind them takes
# the activity that propagates from there.
if {[file readable $vcd]} {
  read_vcd -scope $scope $vcd
  set activity "activity from [file tail $vcd]"
} elseif {[setting IR_STAND_IN 0]} {
  set_power_activity -input -activity 0.5 -duty 0.5
  set_power_activity -pins [all_registers -output_pins] -activity 0.5 -duty 0.5
  set activity "STAND-IN activity, 0.5 a shift cycle at flop outputs and inputs, no trace"
} else {
  stop "no shift trace at $vcd"
}

# Every signal pin of a cell with a Liberty view must take its activity from the trace, or lie
# on a clock tree, whose activity follows from its clock.
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd user clock} || [llength [get_property $pin clocks]]} {
      incr annotated
    }
  }
}
set coverage [expr {$pins ? 100.0 * $annotated / $pins : 0}]

# POWER
# Every instance draws 1.25 times its own power. The planes count at 4 mW each, and each tile
# at the shift power of its own run.
set tile_mw ""
if {$level eq "hsr_top"} {
  set tile_record [setting IR_TILE_RECORD $output/hsr_tile.txt]
  if {![file readable $tile_record]} { stop "no tile shift power at $tile_record" }
  set source [open $tile_record]
  set text [read $source]
  close $source
  if {![regexp -line {^power_mw (\S+)$} $text -> tile_mw] || ![string is double -strict $tile_mw]} {
    stop "no power_mw line in $tile_record"
  }
  if {![regexp -line {^trace (\d)$} $text -> tile_trace]} { stop "no trace line in $tile_record" }
}

set total 0.0
set macros 0.0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  switch $master {
    fakeram7_256x34 { set watts 4e-3 }
    hsr_tile { set watts [expr {$tile_mw * 1e-3}] }
    default {
      if {[$inst liberty_cell] eq "NULL" && [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
      if {[$inst liberty_cell] eq "NULL"} { stop "no Liberty view for [get_full_name $inst] ($master)" }
      set watts [lindex [sta::instance_power $inst $scene] 3]
    }
  }
  if {![string is double -strict $watts]} { stop "no power for [get_full_name $inst] ($master)" }
  if {$master in {fakeram7_256x34 hsr_tile}} { set macros [expr {$macros + $watts}] }
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$scale * $watts}]
}
set own_mw [expr {1e3 * ($total - $macros)}]

set file [open $output/$level.txt w]
puts $file [format "power_mw %.4f" $own_mw]
puts $file [format "coverage_pct %.1f" $coverage]
puts $file "trace [file readable $vcd]"
close $file

# SUPPLY SOURCES
# The tile is fed over its M6 supply pins. The top is fed at its bumps: VDD at (12.5 + 50i,
# 12.5 + 50j) um and VSS at (37.5 + 50i, 37.5 + 50j) um, each a square of the M9 strap's width
# where the strap of its own net passes under the bump.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set bump_counts {}
if {$level eq "hsr_top"} {
  foreach {net_name first} {VDD 12.5 VSS 37.5} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { stop "no $net_name net" }
    if {[llength [$net getBTerms]]} { stop "$net_name already has pins, so the bumps would not be its only sources" }
    set straps {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $m9} { lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
      }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    set missed 0
    for {set x [expr {$first * $micron}]} {$x < [$die xMax]} {set x [expr {$x + 50 * $micron}]} {
      for {set y [expr {$first * $micron}]} {$y < [$die yMax]} {set y [expr {$y + 50 * $micron}]} {
        set found 0
        foreach strap $straps {
          lassign $strap x_min y_min x_max y_max
          if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
          set half [expr {($x_max - $x_min) / 2}]
          odb::dbBox_create $bpin $m9 $x_min [expr {int($y - $half)}] $x_max [expr {int($y + $half)}]
          set found 1
          break
        }
        if {$found} { incr count } else { incr missed }
      }
    }
    $bpin setPlacementStatus FIRM
    if {$missed} { stop "$missed $net_name bumps have no M9 strap of their net beneath them" }
    if {!$count} { stop "no $net_name bump lands on the die" }
    dict set bump_counts $net_name $count
  }
} else {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} { stop "no $net_name pins on the tile" }
  }
}

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set rows {}
set failures {}
foreach net_name {VDD VSS} {
  set voltages $output/${level}_$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages
  if {![file readable $voltages]} { stop "analyze_power_grid wrote no voltages for $net_name" }
  set source [open $voltages]
  set worst ""
  set nodes 0
  foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} { stop "unparsed line in $voltages: $line" }
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
    incr nodes
  }
  close $source
  if {!$nodes} { stop "no nodes in $voltages" }
  set drop_mv [expr {1e3 * $worst}]
  set result [expr {$drop_mv <= $limit_mv ? "pass" : "FAIL"}]
  if {$result ne "pass"} { lappend failures [format "%s drop %.2f mV above %.2f mV" $net_name $drop_mv $limit_mv] }
  lappend rows [list $net_name $drop_mv [expr {100.0 * $worst / $supply}] $nodes $result]
}

# TABLE
puts "SHIFT_IR $level [file tail $database], $activity, $wires"
puts [format "SHIFT_IR pin activity from the trace or a clock %.1f%% of %d pins" $coverage $pins]
puts [format "SHIFT_IR power %.3f mW of cells%s, scaled by %.2f" $own_mw \
  [expr {$macros > 0 ? [format ", %.3f mW of macros" [expr {1e3 * $macros}]] : ""}] $scale]
if {$level eq "hsr_top"} { puts [format "SHIFT_IR each tile %.3f mW from [file tail $tile_record]" $tile_mw] }
if {[dict size $bump_counts]} {
  puts "SHIFT_IR sources: [join [lmap {net count} $bump_counts { list $count $net bumps }] {, }]"
}
puts [format "SHIFT_IR %-4s %10s %8s %9s %s" net drop_mv drop_pct nodes result]
foreach row $rows {
  puts [format "SHIFT_IR %-4s %10.3f %7.3f%% %9d %s" {*}$row]
}
puts [format "SHIFT_IR limit %.3f%% of %.2f V at the scaled power (%.1f%% at the unscaled power), %.3f mV" \
  $limit_pct $supply $share $limit_mv]
if {[file readable $vcd] && $coverage < 95.0} {
  lappend failures [format "the trace gives the activity of %.1f%% of the pins, under 95%%" $coverage]
}
if {![file readable $vcd]} { lappend failures "no shift trace, the activity is a stand-in" }
if {$level eq "hsr_top" && !$tile_trace} { lappend failures "the tile's power rests on a stand-in activity" }
foreach failure $failures { puts "SHIFT_IR FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "SHIFT_IR PASS"

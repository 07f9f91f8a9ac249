source $::env(FLOW_DIR)/../common/open.tcl

read_verilog $build/1_synth.v
link_design hsr_tile

# CELLS BY UNIT
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set units {}
set vts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(g_evaluator\[\d+\]\.u_evaluator|u_tile_in|u_tile_drain)/} $name -> unit]} {
  } else {
    set unit hsr_tile
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set flop [string match DFF* [$master getName]]
  set gate [string match ICG* [$master getName]]
  foreach {key value} [list cells 1 flops $flop gates $gate area $area] {
    dict set units $unit $key [expr {([dict exists $units $unit $key] ? [dict get $units $unit $key] : 0) + $value}]
    dict set units total $key [expr {([dict exists $units total $key] ? [dict get $units total $key] : 0) + $value}]
  }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr vts $vt
}

set lines [list [format "%-28s %8s %7s %6s %10s" unit cells flops gates area_um2]]
foreach unit [concat [lsort -dictionary [dict keys [dict remove $units total]]] total] {
  dict with units $unit {
    lappend lines [format "%-28s %8d %7d %6d %10.1f" $unit $cells $flops $gates $area]
  }
}
set total [dict get $units total cells]
foreach {vt count} $vts {
  lappend lines [format "%-4s %6d cells, %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
set file [open $build/reports/1_synth_cells.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

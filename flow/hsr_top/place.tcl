source $::env(PROJECT_ROOT)/flow/hsr_top/libraries.tcl
read_db $::env(TOP_BUILD)/4_scan.odb
read_libraries
read_sdc $::env(PROJECT_ROOT)/constraints/hsr_top_repair.sdc
set_wire_estimates
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE AT THE CHANNEL FOOT
# The spine register drives all eight tiles from the foot of the centre channel. Left to the
# placer it moves up the channel towards the tile pins, and the spine wires then run the channel
# twice. A fence does not serve, since timing-driven placement drives the fence's target density
# negative (GPL-0305), so the register is packed here and held FIRM through global placement.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsr_tile"} {
    lappend tiles $inst
  }
}
set channel_x0 inf
set channel_x1 -inf
set strip_top inf
foreach tile $tiles {
  set box [$tile getBBox]
  set strip_top [expr {min($strip_top, [$box yMin])}]
  if {[$tile getOrient] eq "MY"} {
    set channel_x0 [expr {min($channel_x0, [$box xMax])}]
  } else {
    set channel_x1 [expr {max($channel_x1, [$box xMin])}]
  }
}
set foot_x0 [expr {$channel_x0 - 8 * $dbu}]
set foot_x1 [expr {$channel_x1 + 8 * $dbu}]
set foot_y0 [expr {$strip_top - 12 * $dbu}]

set spine {}
foreach inst [$block getInsts] {
  if {[string match u_spine/* [$inst getName]]} {
    lappend spine $inst
  }
}
if {![llength $spine]} {
  error "no cells of u_spine found"
}
set spine [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spine]

# Fixed cells (taps and end caps) in the foot, by row
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $foot_y0 || [$box yMin] >= $strip_top || [$box xMax] <= $foot_x0 || [$box xMin] >= $foot_x1} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $foot_y0 && [$box yMax] <= $strip_top && [$box xMin] <= $foot_x0 && [$box xMax] >= $foot_x1} {
    lappend rows [list [$box yMin] $row]
  }
}
set site_w [[[lindex $rows 0 1] getSite] getWidth]
set gap [expr {2 * $site_w}]
set pending $spine
foreach entry [lsort -integer -decreasing -index 0 $rows] {
  lassign $entry y row
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($foot_x0 - $origin + $site_w - 1) / $site_w) * $site_w}]
  set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $foot_x1} break
    set clear 1
    foreach span $blocked {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin + (($x1 - $origin + $site_w - 1) / $site_w) * $site_w}]
        set clear 0
        break
      }
    }
    if {!$clear} continue
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set pending [lrange $pending 1 end]
    set x [expr {$x + $width + $gap}]
  }
}
if {[llength $pending]} {
  error "[llength $pending] spine cells do not fit in the channel foot"
}
puts "spine: [llength $spine] cells at the channel foot"

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Resizing may grow the spine's cells, so legalization must be free to move them.
foreach inst $spine {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source $::env(PROJECT_ROOT)/flow/hsr_top/stitch.tcl

# SCAN ENABLE TREE
source $::env(PROJECT_ROOT)/flow/hsr_top/enable_tree.tcl

# SPINE REPEATERS
source $::env(PROJECT_ROOT)/flow/hsr_top/spine_repeaters.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -max_wire_length 150
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/5_place_timing.txt
report_tns -digits 1 >> $reports/5_place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/5_place_timing.txt
report_design_area >> $reports/5_place_timing.txt
puts [exec cat $reports/5_place_timing.txt]

write_db $::env(TOP_BUILD)/5_place.odb
write_def $::env(TOP_BUILD)/5_place.def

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

# Packs cells into the rows below y_top between x0 and x1, row by row from the top, around the
# fixed taps and end caps, and holds them FIRM through global placement.
proc pack_cells {cells x0 x1 y_top what} {
  set block [ord::get_db_block]
  set cells [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_top && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $y_top || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set site_w [[[lindex $rows 0 1] getSite] getWidth]
  set gap [expr {2 * $site_w}]
  set pending $cells
  foreach entry [lsort -integer -decreasing -index 0 $rows] {
    lassign $entry y row
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x0 - $origin + $site_w - 1) / $site_w) * $site_w}]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    while {[llength $pending]} {
      set inst [lindex $pending 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x1} break
      set clear 1
      foreach span $blocked {
        lassign $span span_x0 span_x1
        if {$x < $span_x1 && $x + $width > $span_x0} {
          set x [expr {$origin + (($span_x1 - $origin + $site_w - 1) / $site_w) * $site_w}]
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
    if {![llength $pending]} break
  }
  if {[llength $pending]} {
    error "[llength $pending] $what cells do not fit below [expr {$y_top / double([$block getDbUnitsPerMicron])}] um"
  }
  puts "$what: [llength $cells] cells packed"
}

pack_cells $spine $foot_x0 $foot_x1 $strip_top "spine"

# DRAIN COLUMN FEET
# Each column's bus gets a repeater a bit at the foot of its side strip, packed there, so that
# the bus runs down the strip and the merge of the two columns falls in the south strip. Left
# free, the merge went to the east strip at tile 1's height and the west bus crossed tile 1
# through the 4 um gap between tile rows. Packing the column's ORs there instead brought all
# 280 tile bits down the strip and overflowed its foot.
set core [$block getCoreArea]
set side [expr {$channel_x0 - [[[lindex $tiles 0] getBBox] getDX] - [$core xMin]}]
set foot_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set column_feet {}
foreach column {west east} {
  set buses {}
  foreach net [$block getNets] {
    if {[string match u_drain/${column}_data* [$net getName]]} {
      lappend buses $net
    }
  }
  if {[llength $buses] != 70} {
    error "[llength $buses] nets in the $column drain bus, not 70"
  }
  set feet {}
  foreach net $buses {
    regexp {(\d+)\\?\]$} [$net getName] -> bit
    set name drain_foot_${column}_$bit
    set foot [odb::dbInst_create $block $foot_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$foot findITerm A] connect $net
    [$foot findITerm Y] connect $output
    lappend feet $foot
  }
  if {$column eq "west"} {
    pack_cells $feet [$core xMin] [expr {[$core xMin] + $side}] $strip_top "$column drain foot"
  } else {
    pack_cells $feet [expr {[$core xMax] - $side}] [$core xMax] $strip_top "$column drain foot"
  }
  lappend column_feet {*}$feet
}
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Resizing may grow these cells, so legalization must be free to move them.
foreach inst [concat $spine $column_feet] {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source $::env(PROJECT_ROOT)/flow/hsr_top/stitch.tcl

# SCAN ENABLE TREE
source $::env(PROJECT_ROOT)/flow/hsr_top/enable_tree.tcl

# SPINE REPEATERS
source $::env(PROJECT_ROOT)/flow/hsr_top/spine_repeaters.tcl

# REPAIR AND LEGALIZATION
# Long hops are split at 100 um. At 150 um, 40 hops of the drain columns read over 0.288 ns of
# slew once extracted (0.329 ns on a 139 um hop behind a BUFx5), and halving them passed.
estimate_parasitics -placement
repair_design -max_wire_length 100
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_w [$repeater_master getWidth]
set row_h [$repeater_master getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

# SPINE NETS
# Timing-driven global placement leaves its own buffers on the spine nets. Those between a spine
# cell and the tiles are removed, so that each net runs straight from its spine cell to the pins.
proc reaches_tile {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "hsr_tile"} {
      return 1
    }
    if {[string match BUF* $master] && ![string match u_spine/* [$inst getName]]
        && [reaches_tile [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

set placement_buffers {}
foreach inst $spine {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || ![reaches_tile $net]} continue
    foreach name [buffers_below $net] {
      if {![string match u_spine/* $name]} {
        lappend placement_buffers $name
      }
    }
  }
}
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}

set spine_nets {}
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match u_spine/* [[$other getInst] getName]]} {
        dict set spine_nets [$net getName] [list $net $other]
      }
    }
  }
}

# REPEATER CHAINS
# Each spine net becomes a chain of repeaters up the centre channel, and each tile pin hangs on
# the repeater nearest to it. The repeaters of neighbouring nets are staggered by a fraction of
# the spacing, so that each level takes a few rows of the channel and not one crowded spot.
set spacing [expr {round(60 * $dbu)}]
set phases 12
set per_row [expr {max(1, int(($channel_x1 - $channel_x0 - 2 * $dbu) / ($repeater_w + 2 * $site_w)))}]

proc on_row {y} {
  set core_y [$::core yMin]
  return [expr {$core_y + round(double($y - $core_y) / $::row_h) * $::row_h}]
}

set index 0
set added 0
foreach name [lsort -dictionary [dict keys $spine_nets]] {
  lassign [dict get $spine_nets $name] net driver
  lassign [$driver getAvgXY] found driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "hsr_tile"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $iterm]
    }
  }
  set top_y [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 0}]]

  # Levels from the channel foot to the highest pin
  set phase [expr {($index % $phases) * $spacing / $phases}]
  set levels {}
  for {set y [expr {$strip_top + $phase}]} {$y <= $top_y} {incr y $spacing} {
    lappend levels $y
  }

  # Each pin goes to the nearest level, or stays on the driver's net when that is nearer
  set attached [dict create]
  set highest -1
  foreach sink $sinks {
    lassign $sink y iterm
    set best -1
    set distance [expr {abs($y - $driver_y)}]
    for {set level 0} {$level < [llength $levels]} {incr level} {
      if {abs($y - [lindex $levels $level]) < $distance} {
        set best $level
        set distance [expr {abs($y - [lindex $levels $level])}]
      }
    }
    dict lappend attached $best $iterm
    set highest [expr {max($highest, $best)}]
  }

  set slot [expr {$index / $phases}]
  set x [expr {$channel_x0 + $dbu + ($slot % $per_row) * ($repeater_w + 2 * $site_w)}]
  set row_offset [expr {($slot / $per_row) * $row_h}]
  set upstream $net
  for {set level 0} {$level <= $highest} {incr level} {
    set repeater_name "spine_repeater_${index}_$level"
    set repeater [odb::dbInst_create $block $repeater_master $repeater_name]
    set output [odb::dbNet_create $block ${repeater_name}_out]
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $output
    $repeater setLocation $x [on_row [expr {[lindex $levels $level] + $row_offset}]]
    $repeater setPlacementStatus PLACED
    if {[dict exists $attached $level]} {
      foreach iterm [dict get $attached $level] {
        $iterm disconnect
        $iterm connect $output
      }
    }
    set upstream $output
    incr added
  }
  incr index
}
puts "spine: [llength $placement_buffers] placement buffers removed, $index nets, $added repeaters every [expr {$spacing / double($dbu)}] um up the centre channel"
global_connect

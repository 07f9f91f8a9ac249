set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set fanout 20
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[buffers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc halves {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$middle - 1}]] $limit] [halves [lrange $sorted $middle end] $limit]]
}

# SINKS
set old [buffers_below $enable]
if {[llength $old]} {
  remove_buffers {*}$old
}

# The gates on the scan_out ports stand beside their pins and stay on the port's own net, since
# the path from scan_en through them to scan_out has only the period less both pins' budgets.
proc scan_out_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$next getMaster] getName]]} {
        set found [scan_out_pin $next]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set core_y [[$block getCoreArea] yMin]
set gate_list {}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal]} continue
  set gate [$iterm getInst]
  set pin [scan_out_pin $gate]
  if {$pin eq ""} continue
  set between [buffers_below [[$gate findITerm Y] getNet]]
  if {[llength $between]} {
    remove_buffers {*}$between
  }
  $gate setLocation [[[lindex [$pin getBPins] 0] getBBox] xMin] $core_y
  $gate setPlacementStatus PLACED
  lappend gate_list $gate
}

set items {}
foreach iterm [$enable getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] in $gate_list} continue
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend items [list $x $y $iterm]
}
set sinks [llength $items]

# TREE
# The resizer buffers a net of this fanout as a chain of some fifty buffers (3.5 ns). Here the
# sinks are split in halves by location until each group holds at most 20, each group gets a
# buffer at its centre, and the buffers are grouped alike up to the port.
set level 0
set count 0
while {[llength $items] > $fanout} {
  set next {}
  foreach group [halves $items $fanout] {
    set name "scan_en_tree_${level}_$count"
    set net [odb::dbNet_create $block ${name}_out]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr count
  }
  set items $next
  incr level
}
foreach item $items {
  set iterm [lindex $item 2]
  $iterm disconnect
  $iterm connect $enable
}
puts "scan_en: $sinks sinks, $count buffers in $level levels, [llength $gate_list] scan_out gates on the port net, [llength $old] placement buffers removed"
global_connect

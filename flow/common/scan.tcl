# SCAN FLOP SWAP
# The flow's scan_replace fails on asap7, so every DFFHQN is replaced by the SDFH of the same
# drive and threshold here. SI is tied to the flop's own QN until the chains are stitched.
proc swap_scan_flops {enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  global_connect
  return $swapped
}

# CHAIN STITCHING
# Flops are split by x into equal stripes, one chain each, and each stripe is walked from south
# to north in rows of the given height, alternating direction. SDFH has only QN, so the data
# inverts at every stage.
proc stitch_chains {count row_height} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set bucket [expr {int($row_height * $micron)}]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {$y / $bucket}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out getNet]
    $out connect $previous
    remove_dead_drivers $old_net
    lappend lengths [llength $ordered]
  }
  return $lengths
}

# Takes away the tie cells and buffers that drove a scan output before stitching.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHAINS IN CLOCK-LEAF ORDER
# After the clock tree, a hop from one flop's QN to the next one's SI between two clock leaves
# carries their skew, and hold repair then buffers it: in the tile of commit 48f06c7, 2,776 of
# the 3,724 hold buffers (about 290 um2, 4.7% of the placed cells) drove an SI pin. Each chain
# keeps its flops and ports, and is walked again leaf by leaf: the leaves in the order of their
# flops' mean position in the chain as stitched by location, and each leaf's flops in that order.
# Returns the number of hops that still cross from one leaf to another, chain by chain.

# The SI pin that a net reaches, directly or through buffers, or "" at the chain's end.
proc chain_next_si {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  if {[llength $found] > 1} { error "net [$net getName] reaches [llength $found] SI pins" }
  return [lindex $found 0]
}

proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[set si [chain_next_si $net]] ne ""} {
    set inst [$si getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} { error "chain $chain does not end" }
  }
  return $flops
}

proc restitch_by_leaf {count} {
  set block [ord::get_db_block]
  set crossings {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set flops [chain_flops $chain]
    if {![llength $flops]} { error "chain $chain has no flops" }
    # Leaves by the mean index of their flops
    set members [dict create]
    set index 0
    foreach inst $flops {
      dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set leaves {}
    dict for {leaf list} $members {
      set sum 0
      foreach item $list { incr sum [lindex $item 0] }
      lappend leaves [list $leaf [expr {double($sum) / [llength $list]}]]
    }
    set ordered {}
    foreach leaf [lsort -real -index 1 $leaves] {
      foreach item [lsort -integer -index 0 [dict get $members [lindex $leaf 0]]] {
        lappend ordered [lindex $item 1]
      }
    }
    if {[llength $ordered] != [llength $flops]} { error "chain $chain lost flops" }

    # Stitch again: each SI straight from the previous QN, the scan output from the last QN.
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old_out [$out getNet]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set touched {}
    foreach inst $ordered {
      set si [$inst findITerm SI]
      lappend touched [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The last flop's QN also drives logic, so the port gets a buffer of its own. Left on that
    # net, the port buffer that global route adds is kept from repair, and repair_design then
    # stopped on the net (RSZ-3006).
    set name scan_out_drive_$chain
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set port_net [odb::dbNet_create $block ${name}_out]
    [$drive findITerm A] connect $previous
    [$drive findITerm Y] connect $port_net
    $drive setLocation {*}[[lindex $ordered end] getLocation]
    $drive setPlacementStatus PLACED
    $out disconnect
    $out connect $port_net
    lappend touched $old_out
    # Buffers left without a load on the old scan nets go.
    foreach net [lsort -unique $touched] { remove_unloaded_buffers $net }
    set hops 0
    set last ""
    foreach inst $ordered {
      set leaf [[$inst findITerm CLK] getNet]
      if {$last ne "" && $leaf ne $last} { incr hops }
      set last $leaf
    }
    lappend crossings $hops
  }
  return $crossings
}

# Buffers that drive a net with no load and no port, back to their own input nets.
proc remove_unloaded_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
  set input "NULL"
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded_buffers $input
}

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

# Removes a net that drives nothing, then each driver that is left driving nothing.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    set net $upstream
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Walks back from a clock pin through clock gates and the clock mux to the functional clock port
proc functional_clock {net} {
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk reg_clk}} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return ""
}

# FLOPS BY DOMAIN
set core {}
set register {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [functional_clock [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  switch $clock {
    clk { lappend core [list $x $y $inst] }
    reg_clk { lappend register [list $x $y $inst] }
    default { error "[$inst getName]: no functional clock found" }
  }
}

# Snakes through rows 5 um high, so that each link is short
proc by_location {flops} {
  set band [expr {5 * $::dbu}]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Chain 32 carries the register domain and 33 to 35 the core, so that no chain crosses between
# the two domains, which share scan_clk0 through separate trees.
set core [by_location $core]
set size [expr {int(ceil([llength $core] / 3.0))}]
set chains [list [by_location $register]]
for {set start 0} {$start < [llength $core]} {incr start $size} {
  lappend chains [lrange $core $start [expr {$start + $size - 1}]]
}

# STITCHING
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set index 32
foreach chain $chains {
  # A chain must not end on a synchronizer's first stage.
  if {[string match */meta* [[lindex $chain end] getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $input connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  # scan_out is gated by scan_en, so it stays low in functional mode. The tie-low that drove the
  # port before stitching is removed with its buffers, or the netlist would keep it on a net of the
  # port's name.
  set output [$block findBTerm "scan_out\[$index\]"]
  set tied [$output getNet]
  $output disconnect
  remove_dead_drivers $tied
  set gated [odb::dbNet_create $block "scan_out_$index"]
  $output connect $gated
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  set pin [lindex [$output getBPins] 0]
  $gate setLocation [[$pin getBBox] xMin] [expr {[[$pin getBBox] yMin] + [[$gate getMaster] getHeight]}]
  $gate setPlacementStatus PLACED

  puts "scan chain $index: [llength $chain] flops"
  incr index
}
global_connect

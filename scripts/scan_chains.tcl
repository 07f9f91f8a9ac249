set root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set level [$block getName]
set balance_limit [expr {[info exists ::env(SCAN_BALANCE)] ? $::env(SCAN_BALANCE) : 0.05}]
set out_file "$root/build/$level/scan_chains.txt"
if {[info exists ::env(SCAN_CHAINS_OUT)]} {
  set out_file $::env(SCAN_CHAINS_OUT)
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "SCAN problem: $message"
}

# CELL CLASSES
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::classes $name]} {
    return [dict get $::classes $name]
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {[string match SDFH* $name]} {
    set class flop
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    set class other_flop
  } elseif {[string match ICG* $name]} {
    set class clock_gate
  } elseif {[regexp {^(BUF|HB|CKBUF)} $name]} {
    set class buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    set class inverter
  } elseif {[regexp {^AND[2-5]x} $name]} {
    set class and
  } elseif {[regexp {^NAND[2-5]x} $name]} {
    set class nand
  } else {
    set class logic
  }
  dict set ::classes $name $class
  return $class
}
set classes {}

# The database escapes brackets that are not bus indices, and the netlist does not; so too a '/'
# that is not a path (the names of the cells that release 1.1's ECO adds at the top).
proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \] \\/ /} $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CONSTANTS IN SHIFT
# scan_en and test_mode are 1 in shift. Their buffer and inverter trees are followed so that a
# gate such as the scan_out AND can be crossed when its other input is held at 1.
set shift_value {}
set pending {}
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [list [$bterm getNet] 1]
  }
}
if {![llength $pending]} {
  problem "no scan_en port"
}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net value
  if {[dict exists $shift_value [$net getName]]} continue
  dict set shift_value [$net getName] $value
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set class [cell_class $inst]
    set out [output_net $inst]
    if {$out eq "NULL"} continue
    if {$class eq "buffer"} {
      lappend pending [list $out $value]
    } elseif {$class eq "inverter"} {
      lappend pending [list $out [expr {1 - $value}]]
    }
  }
}

proc held_high {net} {
  return [expr {$net ne "NULL" && [dict exists $::shift_value [$net getName]] && [dict get $::shift_value [$net getName]] == 1}]
}

# TILE CHAINS
# At the top a tile is a macro, so its chains are taken from the tile's own description.
set tile_chains {}
set macros {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] eq "macro" && [[$inst getMaster] getName] eq "hsr_tile"} {
    lappend macros $inst
  }
}
if {[llength $macros]} {
  set tile_file "$root/build/hsr_tile/scan_chains.txt"
  if {[info exists ::env(SCAN_TILE_CHAINS)]} {
    set tile_file $::env(SCAN_TILE_CHAINS)
  }
  if {![file exists $tile_file]} {
    error "tile chain description $tile_file not found"
  }
  set handle [open $tile_file]
  set chain ""
  set tile_result ""
  set tile_flops {}
  while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      result { set tile_result [lindex $fields 1] }
      chain { set chain [lindex $fields 1] }
      scan_out { dict set tile_chains $chain scan_out [lindex $fields 1] }
      inversion { dict set tile_chains $chain inversion [lindex $fields 1] }
      flop { dict lappend tile_flops $chain [lindex $fields 2] }
    }
  }
  close $handle
  dict for {chain flops} $tile_flops {
    dict set tile_chains $chain flops $flops
  }
  if {$tile_result ne "PASS"} {
    error "tile chain description $tile_file does not record a passing check"
  }
  puts "SCAN tile chains read from $tile_file"
}

# NEXT LINK
# Follows a net forward through buffers, inverters and held gates to the scan inputs that it
# reaches: a flop's SI, a tile's scan_in or a scan_out port. A chain link must reach exactly one.
proc next_links {start} {
  set found {}
  set seen {}
  set pending [list [list $start 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [cell_class $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst $parity]
          }
        }
        macro {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list macro [list $inst $index] $parity]
          }
        }
        buffer {
          lappend pending [list [output_net $inst] $parity]
        }
        inverter {
          lappend pending [list [output_net $inst] [expr {1 - $parity}]]
        }
        and -
        nand {
          set held 1
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && $other ne $iterm && ![held_high [$other getNet]]} {
              set held 0
            }
          }
          if {$held} {
            set flip [expr {[cell_class $inst] eq "nand"}]
            lappend pending [list [output_net $inst] [expr {$parity ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

# CLOCK OF A FLOP
# Walks back from a clock pin through buffers, the clock muxes and clock gates to the ports.
proc clock_ports {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $::clock_memo $name]} {
    return [dict get $::clock_memo $name]
  }
  dict set ::clock_memo $name {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {test_mode scan_en}} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    switch [cell_class $inst] {
      flop - other_flop - macro {}
      clock_gate {
        lappend ports {*}[clock_ports [pin_net $inst CLK]]
      }
      default {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend ports {*}[clock_ports [$input getNet]]
          }
        }
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_memo $name $ports
  return $ports
}
set clock_memo {}

# Returns {test clock, functional clock} of a clock net.
proc clock_pair {net what} {
  set ports [clock_ports $net]
  set scan [lsearch -all -inline -glob $ports scan_clk*]
  set functional [lsearch -all -inline -not -glob $ports scan_clk*]
  if {[llength $functional] != 1 || [llength $scan] > 1} {
    problem "$what: clock reaches ports {$ports}"
    return {? ?}
  }
  if {![llength $scan]} {
    set scan $functional
  }
  return [list [lindex $scan 0] [lindex $functional 0]]
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  switch [cell_class $inst] {
    flop {
      lappend flops $inst
      if {![held_high [pin_net $inst SE]]} {
        problem "[$inst getName]: SE is not driven by scan_en"
      }
    }
    other_flop {
      problem "[$inst getName]: [[$inst getMaster] getName] is not a scan flop"
    }
  }
}

# TRACE
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_inputs $index
  }
}
set scan_inputs [lsort -integer $scan_inputs]
if {![llength $scan_inputs]} {
  problem "no scan_in ports"
}

# A net left over under a port's name would be written to the netlist as that port, beside the
# net that the port really has, so that the two drivers short.
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set namesake [$block findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    set drivers {}
    foreach iterm [$namesake getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
    problem "net [$bterm getName] is not the port's net but will be written as the port, driven by {$drivers}"
  }
}

set chains {}
set on_chain {}
foreach index $scan_inputs {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set clocks {}
  set parity 0
  set scan_out ""
  set passes {}
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set what [lmap link $links {lindex $link 0}]
      problem "chain $index: [llength $links] links after [llength $order] flops from net [$net getName] ($what)"
      break
    }
    lassign [lindex $links 0] kind object link_parity
    set parity [expr {$parity ^ $link_parity}]
    if {$kind eq "port"} {
      set scan_out $object
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $on_chain $name]} {
        problem "chain $index: flop $name is already on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $index
      lappend order [plain_name $name]
      lappend clocks [clock_pair [pin_net $object CLK] $name]
      set parity [expr {$parity ^ 1}]
      set net [pin_net $object QN]
    } else {
      lassign $object inst tile_index
      set tile [plain_name [$inst getName]]
      if {![dict exists $tile_chains $tile_index]} {
        problem "chain $index: $tile scan_in\[$tile_index\] has no chain in the tile description"
        break
      }
      set tile_chain [dict get $tile_chains $tile_index]
      lappend passes [list $tile $tile_index [expr {[llength $order] + 1}] [llength [dict get $tile_chain flops]]]
      foreach flop [dict get $tile_chain flops] {
        lappend order "$tile/$flop"
      }
      dict set on_chain $tile/$tile_index $index
      lappend clocks [clock_pair [pin_net $inst clk] $tile]
      set parity [expr {$parity ^ [dict get $tile_chain inversion]}]
      set net [pin_net $inst [dict get $tile_chain scan_out]]
    }
    if {$net eq "NULL"} {
      problem "chain $index: link after [lindex $order end] is not connected"
    }
  }
  if {$scan_out eq ""} {
    problem "chain $index: scan_in\[$index\] does not reach a scan_out port"
    continue
  }
  if {$scan_out ne "scan_out\[$index\]"} {
    problem "chain $index: scan_in\[$index\] reaches $scan_out"
  }
  dict set chains $index [dict create scan_out $scan_out order $order clocks [lsort -unique $clocks] inversion $parity \
    passes $passes]
}

set unchained 0
foreach inst $flops {
  if {![dict exists $on_chain [$inst getName]]} {
    incr unchained
    if {$unchained <= 10} {
      problem "[$inst getName] is on no chain"
    }
  }
}
if {$unchained > 10} {
  problem "[expr {$unchained - 10}] more flops are on no chain"
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on a synchronizer's first stage. The stage is found from the hierarchy,
# as the flop of an hsr_sync or hsr_reset_sync whose D is not fed by another flop of the same one.
proc driver_flop {net} {
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_class $inst] {
        flop { return [$inst getName] }
        buffer - inverter { set next [pin_net $inst A] }
      }
    }
    set net $next
  }
  return ""
}

set first_stages {}
set synchronizers 0
foreach mod_inst [$block getModInsts] {
  if {![regexp {^(hsr_sync|hsr_reset_sync)(\$|$)} [[$mod_inst getMaster] getName]]} continue
  incr synchronizers
  set prefix "[$mod_inst getHierarchicalName]/"
  set members {}
  foreach inst $flops {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend members [$inst getName]
    }
  }
  set first {}
  foreach name $members {
    if {[driver_flop [pin_net [$block findInst $name] D]] ni $members} {
      lappend first $name
    }
  }
  if {[llength $first] != 1} {
    problem "[$mod_inst getHierarchicalName]: [llength $first] first stages among {$members}"
    continue
  }
  dict set first_stages [lindex $first 0] 1
}
if {[llength $macros] && !$synchronizers} {
  problem "no hsr_sync or hsr_reset_sync instance in the hierarchy of $level"
}

# RULES
set lengths {}
dict for {index chain} $chains {
  set order [dict get $chain order]
  set length [llength $order]
  lappend lengths $length
  set clocks [dict get $chain clocks]
  if {[llength $clocks] != 1} {
    problem "chain $index: flops on more than one clock pair {$clocks}"
  }
  if {$length && [dict exists $first_stages [lindex $order end]]} {
    problem "chain $index ends on synchronizer first stage [lindex $order end]"
  }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 0.0}]

if {[llength $macros]} {
  set tile_longest 0
  dict for {index chain} $tile_chains {
    set tile_longest [expr {max($tile_longest, [llength [dict get $chain flops]])}]
  }
  dict for {index chain} $chains {
    if {[llength [dict get $chain order]] > $tile_longest} {
      problem "chain $index: [llength [dict get $chain order]] flops, longer than the longest tile chain ($tile_longest)"
    }
  }
} elseif {$spread > $balance_limit} {
  problem [format "chains differ by %.1f%% of the longest, limit %.1f%%" [expr {100 * $spread}] [expr {100 * $balance_limit}]]
}

# DESCRIPTION
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts $handle "# Scan chains of $level from [file normalize $::env(SCAN_DB)]"
puts $handle "# Flops are numbered from scan_in. Inversion 1 means that scan_out shows the complement"
puts $handle "# of the bit that entered scan_in length shift cycles earlier."
puts $handle "level $level"
puts $handle "result $result"
puts $handle "scan_enable scan_en 1"
if {[$block findBTerm test_mode] ne "NULL"} {
  puts $handle "test_mode test_mode 1"
}
puts $handle "chains [dict size $chains]"
puts $handle "shortest $shortest"
puts $handle "longest $longest"
dict for {index chain} $chains {
  lassign [lindex [dict get $chain clocks] 0] test_clock functional_clock
  puts $handle ""
  puts $handle "chain $index"
  puts $handle "scan_in scan_in\[$index\]"
  puts $handle "scan_out [dict get $chain scan_out]"
  puts $handle "clock $test_clock"
  puts $handle "domain $functional_clock"
  puts $handle "length [llength [dict get $chain order]]"
  puts $handle "inversion [dict get $chain inversion]"
  set position 0
  foreach flop [dict get $chain order] {
    puts $handle "flop [incr position] $flop"
  }
}
close $handle

# SUMMARY
dict for {index chain} $chains {
  lassign [lindex [dict get $chain clocks] 0] test_clock functional_clock
  puts [format "SCAN chain %2d: %4d flops, inversion %d, clock %s, domain %s" $index \
    [llength [dict get $chain order]] [dict get $chain inversion] $test_clock $functional_clock]
}
puts [format "SCAN %s: %d chains, %d scan flops, shortest %d, longest %d, spread %.2f%%" $level \
  [dict size $chains] [llength $flops] $shortest $longest [expr {100 * $spread}]]
puts "SCAN description written to $out_file"

# NETLIST FOR THE SHIFT SIMULATION
# Written from the same database, so that the simulation checks the netlist that was described.
if {[info exists ::env(SCAN_NETLIST)]} {
  file mkdir [file dirname $::env(SCAN_NETLIST)]
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
  puts "SCAN netlist written to $::env(SCAN_NETLIST)"
}

# HAND-OFF DESCRIPTION
if {[info exists ::env(SCAN_DESCRIPTION)]} {
  source $root/scripts/scan_description.tcl
}
if {[llength $problems]} {
  puts "SCAN FAIL: [llength $problems] problems"
  exit 1
}
puts "SCAN PASS"

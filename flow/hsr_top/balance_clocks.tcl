# LATENCY BETWEEN LEVELS
# The tree builder balances the tiles against the top's flops with delay buffers ahead of the
# core clock mux, so on the functional clock only. In shift and capture the scan clocks enter
# after them, and the top's flops would then run a few hundred ps ahead of the tiles. The
# builder's delay buffers are therefore removed, and the delay is put after the core and
# register clock muxes, where every mode passes through it. All arrivals are the late ones at
# the slow corner.
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/hsr_top/clock_edits.tcl
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
# remove_buffers leaves those inside a clock mux or gate's hierarchy, so they are taken out by odb.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "BALANCE removed [llength $delay_buffers] delay buffers of the tree builder, $bypassed of them by odb"

# The tile's mean register insertion at SS, with derates, written beside its views
proc tile_insertion {file} {
  set source [open $file]
  set text [read $source]
  close $source
  if {![regexp -line {^mean_insertion_ps ([0-9.]+)$} $text -> value]} {
    error "$file has no mean_insertion_ps"
  }
  return $value
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Flop clock pins below a clock tree pin, through buffers and clock gates
proc flops_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
  if {$master in {hsr_tile fakeram7_256x34}} {
    return {}
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins {*}[flops_below $load]
      }
    }
  }
  return $pins
}

# Delays the early subtrees under a net until each comes within half a buffer of the latest.
proc balance_subtrees {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set groups {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pins [flops_below $load]
    if {[llength $pins]} {
      lappend groups [list $load $pins]
    }
  }
  estimate_parasitics -placement
  set latest 0
  foreach group $groups {
    set latest [expr {max($latest, [mean_arrival [lindex $group 1]])}]
  }
  set index 0
  foreach group $groups {
    lassign $group load pins
    set added 0
    set arrival [mean_arrival $pins]
    set subtree_net $net
    while {$latest - $arrival >= 12 && $added < 20} {
      set subtree_net [delay_loads $subtree_net [list $load] ${net_name}_subtree${index}_$added]
      incr added
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
    }
    puts [format "BALANCE %s subtree at %s: %d flops, %d buffers, %.1f ps against %.1f ps" $net_name \
      [[$load getInst] getName] [llength $pins] $added $arrival $latest]
    incr index
  }
}

# Delays the whole tree at its root until its flops come within a fraction of a step of the
# target, in the steps given (see DELAY LINES below). Returns the flops' arrival and the number of
# buffers of each master added.
proc delay_root {net_name pins target steps} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set counts [delay_until $net $loads $pins $target ${net_name}_delay $steps]
  set arrival [pins_mean $pins]
  puts [format "BALANCE %s: %s, flops at %.1f ps against %.1f ps" $net_name $counts $arrival $target]
  return [list $arrival $counts]
}

# Register clock pins of one clock, macros apart
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks $clock] -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni {hsr_tile fakeram7_256x34}} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no flop is clocked by $clock"
  }
  return $pins
}

# TILE PAIRS
# The four tile clock muxes stand at the channel's foot and each drives one column's pair of
# tiles, so the upper pairs' clk pins lie 250 um further up the channel: tiles 0 and 1 were
# clocked 110 ps ahead of the rest in the last run. Each early pair's mux gets delay on its clk
# input until its pins arrive with the latest pair's, in BUFx12 steps and BUFx4 for the rest.
# The delay stays ahead of the mux, on the functional clock only: after it, the shift clocks of
# tiles 4 and 5 would move 100 ps later too, and their scan inputs, timed from the ideal edge of
# a copy that clocks no top register, then needed more hold cells than setup left room for.
# The window that the pins must meet is checked in make physical-report.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The first driver above a net that is not a buffer, and the net it drives
proc source_above {net} {
  while {[set inst [driver_of $net]] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
  }
  return [list $inst $net]
}

proc pins_mean {pins} {
  estimate_parasitics -placement
  return [mean_arrival $pins]
}

# Delays one load of a net until the pins arrive within a fraction of a step of the target. Each
# buffer goes in next to the driver, ahead of those already added. Steps are master, threshold
# (ps short of the target that calls for one more) and most buffers; returns each master's count.
proc delay_until {net loads pins target name steps} {
  set added 0
  set counts {}
  foreach {master threshold most} $steps {
    set count 0
    while {$target - [pins_mean $pins] >= $threshold && $count < $most} {
      set buffer [driver_of [delay_loads $net $loads ${name}_$added $master]]
      set loads [list [$buffer findITerm A]]
      incr added
      incr count
    }
    dict set counts $master $count
  }
  return $counts
}

# DELAY LINES
# The balance is measured at SS, and a delay line keeps it at FF only if it scales between the
# corners as the branches it matches do. The branches to the upper tile pairs run 250 um up the
# channel through four long-wire repeaters, and wire delay does not scale: in the layout of
# release 1.2, balanced at SS within -8.8 to -1.1 ps, the tiles' flops came 4.4 to 29.3 ps after
# the top's at FF, the upper pairs' latest, where the delay lines at the roots were LVT BUFx12
# (23.5 ps at SS and 14.2 at FF, the same ratio as the top's tree). An SLVT BUFx12 in the same
# line gives 20.3 and 13.5 ps: measured on that layout, the 14 core-root buffers in SLVT moved the
# top's flops 44.6 ps earlier at SS and 9.7 at FF. A line of SLVT that restores the SS delay thus
# ends about 1.3 ps later at FF per buffer, about 20 ps over the core root, which brings the
# upper pairs back into the window; the pairs' own lines are SLVT for the same reason, so that
# the lower pairs follow. The register root gets as many SLVT buffers as the core root and LVT
# for the rest, so that the two roots keep at FF the relation that LVT lines gave them.
set line_steps {BUFx12_ASAP7_75t_SL 18 40 BUFx4_ASAP7_75t_SL 7 3}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hsr_tile"} continue
  set mux [lindex [source_above [[$inst findITerm clk] getNet]] 0]
  if {$mux eq ""} { error "no clock mux above [$inst getName]/clk" }
  dict lappend pairs [$mux getName] [get_pins [$inst getName]/clk]
}
if {[dict size $pairs] != 4} { error "expected four tile clock muxes, found [dict size $pairs]" }

# The clk input of each mux, found as the input that leads back to the clk port
set clock_inputs {}
dict for {mux_name pins} $pairs {
  set prefix [file dirname $mux_name]
  foreach inst [$block getInsts] {
    if {[file dirname [$inst getName]] ne $prefix} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lassign [source_above [$iterm getNet]] driver net
      if {$driver eq "" && [llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
        dict set clock_inputs $mux_name $iterm
      }
    }
  }
  if {![dict exists $clock_inputs $mux_name]} { error "no clk input found in $prefix" }
}

set_case_analysis 0 [get_ports test_mode]
set latest 0
dict for {mux_name pins} $pairs { set latest [expr {max($latest, [pins_mean $pins])}] }
set index 0
dict for {mux_name pins} $pairs {
  set input [dict get $clock_inputs $mux_name]
  set counts [delay_until [$input getNet] [list $input] $pins $latest tile_clk_delay$index $line_steps]
  puts [format "BALANCE tile pair at %s: %s, pins at %.1f ps against %.1f ps" $mux_name $counts [pins_mean $pins] $latest]
  incr index
}
unset_case_analysis [get_ports test_mode]

# MEASURE AND DELAY
# Arrivals are read on the functional clocks. Past the muxes, the scan clocks take the same
# paths.
set_case_analysis 0 [get_ports test_mode]
balance_subtrees core_clk
balance_subtrees register_clk
estimate_parasitics -placement
set tile_pins [concat {*}[dict values $pairs]]
set tiles [expr {[mean_arrival $tile_pins] + [tile_insertion $::tile_views/hsr_tile_ss.insertion]}]
puts [format "BALANCE tile clk pins at %.1f ps, tile flops at %.1f ps" [mean_arrival $tile_pins] $tiles]
lassign [delay_root core_clk [flop_clock_pins clk] $tiles $line_steps] core core_counts
set slvt [expr {[dict get $core_counts BUFx12_ASAP7_75t_SL] + [dict get $core_counts BUFx4_ASAP7_75t_SL]}]
delay_root register_clk [flop_clock_pins reg_clk] $core \
  [list BUFx12_ASAP7_75t_SL 18 $slvt BUFx12_ASAP7_75t_L 18 40 BUFx4_ASAP7_75t_L 7 3]

unset_case_analysis [get_ports test_mode]

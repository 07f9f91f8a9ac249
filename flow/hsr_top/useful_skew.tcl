# USEFUL SKEW
# Some capture flops miss setup on paths that repair cannot shorten, while the paths they launch
# have slack to spare: the drain word registers take tile 3's drain bits after 450 um of column
# (-43.8 ps after the tree's repair, with 445 ps of slack on the plane writes they launch), and
# their leaf reaches them 80 ps before the core flops' mean. Each such flop's clock pin moves
# behind BUFx12 delay cells on its own leaf, about 21 ps a cell, until its setup slack reaches
# the repair margin, never past five cells and always leaving 100 ps on the paths it launches.
# Hold at the moved flops is repaired afterwards with the rest.
# Registers on port paths stay inside sign-off's clock window (the clocks check): within 5% of
# the period of their clock's mean register arrival. The ECO of the run recorded in
# runs/hsr_views.rst moved u_resolver/disp_count[2], which takes disp_ready, four cells late, and
# sign-off read it 100.4 ps from the mean against 44.4. Such a register moves only as far as it
# stays 10 ps inside the window, measured on late arrivals (which overstate the distance by the
# 5% derate), against the mean of all of the clock's registers.
# Cells are named from the prefix, so that a later round names its own.

# The top's registers that launch to or capture from a functional port. The scan ports are left
# out: scan_en and test_mode are constant in the functional mode, whose window binds, and the
# scan chains' ends are timed against the 2.5 ns scan clocks.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match {scan_*} [get_name $port]] && [get_name $port] ne "test_mode"} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match {scan_*} [get_name $port]]} { lappend outputs $port }
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
                  [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
    if {[string match SDF* [get_property $cell ref_name]]} { dict set names [[sta::sta_to_db_inst $cell] getName] 1 }
  }
  if {![dict size $names]} { error "port_registers: no register on a port path" }
  return $names
}

proc useful_skew {margin {prefix useful_skew}} {
  set block [ord::get_db_block]
  set step 21.0
  set groups {}
  set ports [port_registers]
  set clock [get_clocks clk]
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set window [expr {0.05 * [get_property $clock period] - 10.0}]
  set latest [expr {$total / $count + $window}]
  puts [format "SKEW %d port registers, latest arrival %.1f ps (mean of %d registers and %.1f ps)" \
    [dict size $ports] $latest $count $window]
  # Path-end objects crash get_property here (Properties::getProperty), so each flop's data
  # pin is read for its own slack.
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set name [$inst getName]
    set data [get_pins -quiet "$name/D"]
    if {![llength $data]} continue
    set slack [get_property $data slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set launch inf
    foreach output [get_pins -of_objects [get_cells -of_objects $data] -filter "direction == output"] {
      set out_slack [get_property $output slack_max]
      if {[string is double -strict $out_slack]} { set launch [expr {min($launch, $out_slack)}] }
    }
    set need [expr {$margin - $slack}]
    set cells [expr {min(5, int(ceil($need / $step)))}]
    while {$cells > 0 && $launch - $cells * $step < 100} { incr cells -1 }
    if {[dict exists $ports $name]} {
      set arrival [get_property [get_pins "$name/CLK"] arrival_max_rise]
      while {$cells > 0 && $arrival + $cells * $step > $latest} { incr cells -1 }
      puts [format "SKEW port register %s at %.1f ps: %d cells" $name $arrival $cells]
    }
    if {$cells <= 0} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    dict lappend groups [list [$net getName] $cells] $clock_pin
  }
  set index 0
  set moved 0
  dict for {key clocks} $groups {
    lassign $key net_name cells
    set net [$block findNet $net_name]
    for {set added 0} {$added < $cells} {incr added} {
      set net [delay_loads $net $clocks ${prefix}_${index}_$added]
    }
    incr moved [llength $clocks]
    puts [format "SKEW %d flops on %s behind %d delay cells" [llength $clocks] $net_name $cells]
    incr index
  }
  puts "SKEW $moved flops moved later"
  return $moved
}

# USEFUL SKEW
# Some capture flops miss setup on paths that repair cannot shorten, while the paths they launch
# have slack to spare: the drain word registers take tile 3's drain bits after 450 um of column
# (-43.8 ps after the tree's repair, with 445 ps of slack on the plane writes they launch), and
# their leaf reaches them 80 ps before the core flops' mean. Each such flop's clock pin moves
# behind BUFx12 delay cells on its own leaf, about 21 ps a cell, until its setup slack reaches
# the repair margin, never past five cells and always leaving 100 ps on the paths it launches.
# Hold at the moved flops is repaired afterwards with the rest.
# Cells are named from the prefix, so that a later round names its own.
proc useful_skew {margin {prefix useful_skew}} {
  set block [ord::get_db_block]
  set step 21.0
  set groups {}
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
    if {$cells <= 0} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    dict lappend groups [list [$net getName] $cells] $clock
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

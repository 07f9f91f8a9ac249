# USEFUL SKEW
# Some capture flops miss setup on paths that repair cannot shorten, while the paths they launch
# have slack to spare: the drain word registers take tile 3's drain bits after 450 um of column
# (-43.8 ps after the tree's repair, with 445 ps of slack on the plane writes they launch), and
# their leaf reaches them 80 ps before the core flops' mean. Each such flop's clock pin moves
# behind BUFx12 delay cells on its own leaf, about 21 ps a cell, until its setup slack reaches
# the repair margin, never past five cells and always leaving 100 ps on the paths it launches.
# Hold at the moved flops is repaired afterwards with the rest.
proc useful_skew {margin} {
  set block [ord::get_db_block]
  set step 21.0
  set groups {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path_end endpoint]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_hierarchical] || [get_property $cell ref_name] in {hsr_tile fakeram7_256x34}} continue
    if {![string match SDF* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set launch inf
    foreach output $outputs {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack]} { set launch [expr {min($launch, $slack)}] }
    }
    set need [expr {$margin - [get_property $path_end slack]}]
    set cells [expr {min(5, int(ceil($need / $step)))}]
    while {$cells > 0 && $launch - $cells * $step < 100} { incr cells -1 }
    if {$cells <= 0} continue
    set inst [$block findInst $name]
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
      set net [delay_loads $net $clocks useful_skew_${index}_$added]
    }
    incr moved [llength $clocks]
    puts [format "SKEW %d flops on %s behind %d delay cells" [llength $clocks] $net_name $cells]
    incr index
  }
  puts "SKEW $moved flops moved later"
  return $moved
}

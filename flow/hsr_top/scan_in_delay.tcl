# SCAN INPUT DELAY
# A tile's scan input must arrive about 100 ps after the tile's clock pin at FF. Where no top flop
# is on that scan clock copy, the port's input delay counts from the ideal edge, and repair gave
# up with the nearest tiles still 100 ps short (RSZ-0064). Hold cells are put in series before
# each such pin, as many as its slack at the fast corner asks for, until it clears the margin.
set block [ord::get_db_block]
set hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set per_cell 55.0
set added 0
for {set round 0} {$round < 4} {incr round} {
  set late {}
  foreach pin [get_pins -of_objects [get_cells g_tile*] -filter "direction == input"] {
    if {![string match scan_in* [get_property $pin lib_pin_name]]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 5.0} {
      lappend late [list $pin $slack]
    }
  }
  if {![llength $late]} break
  foreach entry $late {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set count [expr {int(ceil((5.0 - $slack) / $per_cell))}]
    set upstream [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
      set name scan_in_delay_$added
      set cell [odb::dbInst_create $block $hold_master $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$cell findITerm A] connect $upstream
      [$cell findITerm Y] connect $output
      $cell setLocation $x [expr {$y - round(1.0 * [$block getDbUnitsPerMicron])}]
      $cell setPlacementStatus PLACED
      set upstream $output
      incr added
    }
    $iterm connect $upstream
    puts [format "SCAN IN DELAY %s %.1f ps, %d hold cells" [get_full_name $pin] $slack $count]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
puts "SCAN IN DELAY $added hold cells"

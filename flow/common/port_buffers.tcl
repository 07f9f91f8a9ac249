# PORT BUFFERS
# Timing repair takes the buffer off some input ports, and sign-off wants one at every port that
# switches. A BUFx4 goes back at the pin of each input whose net reaches more than one cell, or
# a cell that is not a buffer (the kit's hold cells are buffers).
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL"} { incr index }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} continue
    set first [[lindex $loads 0] getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$first getMaster] getName]] 0]
    if {[llength $loads] == 1 && $lib_cell ne "" && [get_property $lib_cell is_buffer]} continue
    set name port_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block ${name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "PORT BUFFER on [$bterm getName] for [llength $loads] loads"
    incr index
  }
}

# PORT BUFFERS
# Timing repair takes the buffer off some input ports, and sign-off wants one at every port that
# switches. A BUFx4 goes back at the pin of each input whose net reaches more than one cell, or
# a cell that is not a buffer (the kit's hold cells are buffers). Its supply pins are tied to
# VDD and VSS here, since the grid's connection rules ran before it existed.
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
    # A cell made by odb gets no supply from the grid's rules: tie its pins here.
    foreach {pin supply} {VDD VDD VSS VSS} {
      set supply_net [$block findNet $supply]
      if {$supply_net eq "NULL"} {
        error "port buffer $name: no supply net $supply"
      }
      [$buffer findITerm $pin] connect $supply_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "PORT BUFFER on [$bterm getName] for [llength $loads] loads"
    incr index
  }
}

# SUPPLY PINS
# Cells made by odb after the grid (port buffers, and those of earlier runs) get no supply from
# the grid's connection rules. Every instance's VDD and VSS pin left on no net is tied here.
proc tie_supply_pins {} {
  set block [ord::get_db_block]
  set tied 0
  foreach {pin supply} {VDD VDD VSS VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net eq "NULL"} {
      error "no supply net $supply"
    }
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
      # odb refuses a connection on a dont-touch cell (the port buffers are kept from repair).
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $supply_net
      $inst setDoNotTouch $kept
      incr tied
    }
  }
  puts "SUPPLY PINS tied: $tied"
  return $tied
}

# OUTPUT PORT BUFFERS
# Sign-off also wants a buffer between logic and each output port. A BUFx4 goes in at the pin of
# each output whose driver is neither a buffer nor an inverter (the top's scan_out ports leave their scan_en gates
# directly), and takes over the port; other loads of the old net stay on it.
proc buffer_output_ports {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL"} { incr index }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    # An inverter serves as a port driver too (the tile's outputs passed sign-off on them).
    if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} continue
    set name port_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block ${name}_out]
    $bterm disconnect
    $bterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    # The port keeps its net's name: a netlist writer that names nets by port would otherwise
    # give the gate's net the port's name and drive the port twice.
    name_port_net $bterm
    foreach {pin supply} {VDD VDD VSS VSS} {
      set supply_net [$block findNet $supply]
      if {$supply_net eq "NULL"} {
        error "port buffer $name: no supply net $supply"
      }
      [$buffer findITerm $pin] connect $supply_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "PORT BUFFER on output [$bterm getName] after [[$driver getMaster] getName]"
    incr index
    incr added
  }
  return $added
}

# The net on an output port takes the port's name, and the net that the port left takes the
# name of the buffer it now feeds with _in. Used when an output buffer goes in, and by
# flow/hsr_top/port_net_names.tcl on a database whose buffers went in before this rule.
proc name_port_net {bterm} {
  set block [ord::get_db_block]
  set port_name [$bterm getName]
  set port_net [$bterm getNet]
  if {[$port_net getName] eq $port_name} { return 0 }
  set other [$block findNet $port_name]
  if {$other ne "NULL"} {
    set buffer ""
    foreach iterm [$other getITerms] {
      if {[$iterm isInputSignal]} { set buffer [[$iterm getInst] getName] }
    }
    if {$buffer eq ""} { error "net $port_name, which $port_name left, feeds no buffer" }
    $other rename ${buffer}_in
  }
  $port_net rename $port_name
  return 1
}

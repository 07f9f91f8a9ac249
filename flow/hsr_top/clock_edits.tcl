# One buffer (BUFx12 unless named) between a net and some of its loads, placed at the net's
# driver. It goes in by odb, since insert_buffer crashes while naming a buffer in this hierarchy.
proc delay_loads {net loads name {master BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  return $delayed
}

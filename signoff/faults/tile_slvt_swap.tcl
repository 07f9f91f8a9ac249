# Deliberate test bug: 2,500 RVT cells of the routed tile are swapped to SLVT, as by a threshold
# swap run without its share limit.
read_db build/hsr_tile/10_eco.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$swapped == 2500} break
  if {![regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} continue
  set master [$db findMaster $faster]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
if {$swapped < 2500} {
  puts "only $swapped cells swapped"
  exit 1
}
write_db build/hsr_tile/10_eco.odb

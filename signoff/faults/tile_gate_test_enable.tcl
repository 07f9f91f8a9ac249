# Deliberate test bug: the first drain buffer clock gate of the routed tile takes its test enable
# from its functional enable instead of scan_en, so its flops shift only while snapshot is high.
read_db build/hsr_tile/10_eco.odb
set gate [[ord::get_db_block] findInst {u_tile_drain/g_buffer\[0\].u_gate/u_icg}]
if {$gate eq "NULL"} {
  puts "no drain buffer clock gate"
  exit 1
}
set test_enable [$gate findITerm SE]
$test_enable disconnect
$test_enable connect [[$gate findITerm ENA] getNet]
write_db build/hsr_tile/10_eco.odb

source $::env(FLOW_DIR)/../common/open.tcl
source $::env(FLOW_DIR)/../common/scan.tcl
open_stage 3_pdn.odb

# SCAN FLOPS
set swapped [swap_scan_flops scan_en]
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "SCAN swapped $swapped flops to SDFH, $left non-scan flops left"
if {$left > 0} { error "$left flops have no scan twin" }

write_db $build/4_scan.odb

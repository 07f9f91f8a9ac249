source $::env(LEVEL_OPEN)
source $::env(FLOW_DIR)/../common/report.tcl
open_stage 8_route.odb
set ::clock_tree_built 1
load_timing $::env(SDC)
set_propagated_clock [all_clocks]

# FILL
# Each threshold's rows take fill of their own implant.
set fill_cells {}
foreach vt {L R SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# OUTPUTS
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/9_final.v
report_design_area

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_final.spef

# REPORTS
set reports $build/reports
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
with_output_to_variable worst {
  report_vt_share
  report_worst_paths 20
}
puts $worst
set file [open $reports/9_final_worst_paths.txt w]
puts $file $worst
close $file

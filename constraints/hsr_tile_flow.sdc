source [file join [file dirname [info script]] hsr_tile_func.sdc]

# FREE SCAN ENABLE
# The flow repairs with scan_en free, so that clock gates pass edges and the scan paths get
# hold repair with the functional ones. It is given the whole functional cycle, which is
# tighter than its capture window.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$tile -max 0 [get_ports scan_en]
set_input_delay {*}$tile -min 0 [get_ports scan_en]

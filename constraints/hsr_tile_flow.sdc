source [file join [file dirname [info script]] hsr_tile_func.sdc]

# FREE SCAN ENABLE
# The flow repairs with scan_en free, so that clock gates pass edges and the scan paths get
# hold repair with the functional ones. It is given the whole functional cycle, which is
# tighter than its capture window.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$tile -max 0 [get_ports scan_en]
set_input_delay {*}$tile -min 0 [get_ports scan_en]

# FANOUT
# Placement estimates read about 150 ps of slew on scan_en leaves of 70 to 80 SE pins, and the
# last routed tile read 0.386 ns at SS on one of them against the 0.32 ns limit. The flow
# splits every net above 24 loads, so that no leaf spans enough wire to lose its slew.
set_max_fanout 24 [current_design]

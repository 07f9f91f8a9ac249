source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Both clocks reach the core, register and tile domains through hsr_clock_mux, which
# case analysis on test_mode fixes, so the muxes need no generated clocks.

# TEST CONTROL
# Functional mode selects clk and reg_clk at every clock mux.
set_case_analysis 0 [get_ports test_mode]
# Holds every scan flop and clock gate in its functional state.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_in low in functional mode. With scan_en at 0 no scan mux passes SI, so the
# constant hides no functional path, and it keeps the SI checks (which have no condition in SDFH)
# from timing an input that this mode never reads. scan_out is gated by scan_en and stays low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The planes have only a typical view, so they carry the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PRIMITIVE STREAM
set core [at_mean_arrival clk]
set prim_inputs [get_ports {prim_valid prim_data[*]}]
set_input_delay {*}$core -max 360 $prim_inputs
set_input_delay {*}$core -min 0 $prim_inputs
set_output_delay {*}$core -max 360 [get_ports prim_ready]
set_output_delay {*}$core -min 0 [get_ports prim_ready]

# DISPATCH AND DEPTH STREAMS
set stream_inputs [get_ports {disp_ready depth_ready}]
set stream_outputs [get_ports {disp_valid disp_data[*] depth_valid depth_data[*]}]
set_input_delay {*}$core -max 445 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 445 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 4500 $reg_inputs
set_input_delay {*}$register -min 0 $reg_inputs
set_output_delay {*}$register -max 4500 $reg_outputs
set_output_delay {*}$register -min 0 $reg_outputs

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends on a synchronizer or on data
# held until a synchronized handshake qualifies it, so each direction keeps a bound of one
# core period to limit skew between the bits, and its hold check is removed.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous and enter only their reset synchronizers, which
# keep a one-period bound and need no hold check.
set_max_delay 888.9 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 888.9 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

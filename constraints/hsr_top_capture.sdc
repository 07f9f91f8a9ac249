source /opt/signoff/sdc.tcl

# CLOCKS
# Capture runs the four copies aligned. scan_clk0 clocks the top and tiles 0 and 1,
# scan_clkN tiles 2N and 2N+1.
create_clock -name scan_clk0 -period 2500 -waveform {0 1250} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 2500 -waveform {0 1250} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 2500 -waveform {0 1250} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 2500 -waveform {0 1250} [get_ports scan_clk3]
set_clock_uncertainty -setup 75 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Each copy reaches its domains through hsr_clock_mux, which case analysis on test_mode
# fixes, so the muxes need no generated clocks.

# TEST CONTROL
# Test modes select the scan clocks at every clock mux.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The planes have only a typical view, so they carry the wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x34]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# FUNCTIONAL PORTS
set top [at_mean_arrival scan_clk0]
set inputs [get_ports {prim_valid prim_data[*] disp_ready depth_ready reg_req reg_write reg_addr[*] reg_wdata[*] rst_n reg_rst_n}]
set outputs [get_ports {prim_ready disp_valid disp_data[*] depth_valid depth_data[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$top -max 1000 $inputs
set_input_delay {*}$top -min 0 $inputs
set_output_delay {*}$top -max 1000 $outputs
set_output_delay {*}$top -min 0 $outputs

# SCAN ENABLE
# scan_en is left free here and timed like the other test pins, so that its paths to every
# scan flop and clock gate are checked.
set_input_delay {*}$top -max 1000 [get_ports scan_en]
set_input_delay {*}$top -min 0 [get_ports scan_en]
# Its gate on each scan_out is not timed here. In capture, scan_en is low, every scan_out is held
# at 0, and the tester strobes no scan output. The rise of scan_en that opens the gates ends the
# capture cycle, and the first strobe after it is a shift-mode strobe, a whole shift cycle later;
# the shift constraints hold scan_en at 1 and time each scan_out from its chain's last register.
# Without this exception the port-to-port path was timed from scan_clk0's mean register arrival
# (0.67 ns at SS) to scan_out ports of copies 1 to 3, whose budgets count from their clock
# with no latency, since no top register is on those copies: 24 ports missed by up to 0.42 ns
# on a path of 0.17 ns (sign-off of the routed top).
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# SCAN CHAINS
# Chains 0 to 31 belong to the tiles, four a tile, and 32 to 35 to the top.
for {set chain 0} {$chain < 36} {incr chain} {
  set copy [expr {$chain < 32 ? $chain / 8 : 0}]
  set clock [at_mean_arrival scan_clk$copy]
  set_input_delay {*}$clock -max 1000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 1000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

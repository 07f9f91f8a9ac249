source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# The scan copies are aligned as in capture, which holds the tighter hold checks between them.
foreach copy {0 1 2 3} {
  create_clock -name scan_clk$copy -period 2500 [get_ports scan_clk$copy]
}
set_clock_uncertainty -setup 75 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# test_mode is left free so that the flow repairs the functional and test paths together.
# The functional and scan clocks meet only at the hsr_clock_mux instances, whose select is
# static, so they never reach a register at the same time.
set_clock_groups -physically_exclusive -group {clk reg_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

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
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set top [at_mean_arrival scan_clk0]
foreach {clock budget ports} [list \
    $core 360 {prim_valid prim_data[*] prim_ready} \
    $core 445 {disp_ready depth_ready disp_valid disp_data[*] depth_valid depth_data[*]} \
    $register 4500 {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}] {
  set inputs [get_ports $ports -filter "direction == input"]
  set outputs [get_ports $ports -filter "direction == output"]
  set_input_delay {*}$clock -max $budget $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_input_delay {*}$top -max 1000 -add_delay $inputs
  set_input_delay {*}$top -min 0 -add_delay $inputs
  set_output_delay {*}$clock -max $budget $outputs
  set_output_delay {*}$clock -min 0 $outputs
  set_output_delay {*}$top -max 1000 -add_delay $outputs
  set_output_delay {*}$top -min 0 -add_delay $outputs
}

# TEST PORTS
set_input_delay {*}$top -max 1000 [get_ports scan_en]
set_input_delay {*}$top -min 0 [get_ports scan_en]
# scan_en is constant in every mode and the sign-off constraints hold it by case analysis, so its
# gate on scan_out never passes a timed edge. Only this flow constraint, which leaves scan_en free,
# would see the path.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
for {set chain 0} {$chain < 36} {incr chain} {
  set copy [expr {$chain < 32 ? $chain / 8 : 0}]
  set clock [at_mean_arrival scan_clk$copy]
  set_input_delay {*}$clock -max 1000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 1000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. Every path between them ends on a synchronizer or on data
# held until a synchronized handshake qualifies it, so each direction keeps a bound of one
# core period and its hold check is removed.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESETS
# rst_n and reg_rst_n are asynchronous in functional mode and carry no functional clock here,
# so only their test-mode timing from scan_clk0 is repaired. A one-period max delay from the
# ports would also bind the 2.5 ns scan path and fail it by design.
set_input_delay {*}$top -max 1000 [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$top -min 0 [get_ports {rst_n reg_rst_n}]

source /opt/signoff/sdc.tcl

# CLOCK
# In shift the tile runs on its own copy of the 400 MHz scan clock.
create_clock -name clk -period 2500 [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
# Every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set data_inputs [get_ports {rst tile_id[*] beat_valid beat_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

# SPINE INPUTS
# The same wires as in func: 90 ps from the spine register and 200 ps up the channel.
set tile [at_mean_arrival clk]
set spine_inputs [get_ports {rst tile_id[*] beat_valid beat_data[*]}]
set_input_delay {*}$tile -max 300 $spine_inputs
set_input_delay {*}$tile -min 0 $spine_inputs

# DRAIN AND TOKEN OUTPUTS
# The same side strip and OR chain as in func.
set drain_outputs [get_ports {drain_valid drain_data[*] token}]
set_output_delay {*}$tile -max 500 $drain_outputs
set_output_delay {*}$tile -min 0 $drain_outputs

# SCAN PORTS
# The specification's 1.0 ns scan budget at the top's pins, plus up to 200 ps of the top's
# wire to the upper tile rows.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tile -max 1200 $scan_inputs
set_input_delay {*}$tile -min 0 $scan_inputs
set_output_delay {*}$tile -max 1200 $scan_outputs
set_output_delay {*}$tile -min 0 $scan_outputs

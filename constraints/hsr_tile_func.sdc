source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROL
# Holds every scan flop and clock gate in its functional state.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set data_inputs [get_ports {rst tile_id[*] beat_valid beat_data[*] scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 5 [all_outputs]

# SPINE INPUTS
# The spine register at the foot of the centre channel launches the beats and rst in about
# 90 ps at SS, and 350 um of buffered wire up the channel adds at most 200 ps. tile_id is tied
# in the top and takes the same figure.
set tile [at_mean_arrival clk]
set spine_inputs [get_ports {rst tile_id[*] beat_valid beat_data[*]}]
set_input_delay {*}$tile -max 300 $spine_inputs
set_input_delay {*}$tile -min 0 $spine_inputs

# DRAIN AND TOKEN OUTPUTS
# The drain chain runs about 340 um down the side strip and 110 um across the south strip
# through four OR levels (450 ps at SS) to a register in hsr_drain that needs 50 ps of setup.
# The token runs beside it to hsr_ctrl and takes the same figure.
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
# scan_in reaches only SI pins, which scan_en deselects here, and the top gates scan_out with
# scan_en, so neither has a functional setup path. Their hold checks stay.
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs

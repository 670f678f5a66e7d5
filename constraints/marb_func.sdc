# Orchha-MARB functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset bypass of the synchronizers are off in functional
# operation, so the scan multiplexers pass functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so it gets 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clk: display ports
set core_edge [at_mean_arrival clk]
set display_in [get_ports {dsp0_* dsp1_*} -filter "direction == input"]
set display_out [get_ports {dsp0_* dsp1_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 412 $display_in
set_input_delay {*}$core_edge -min 0 $display_in
set_output_delay {*}$core_edge -max 412 $display_out
set_output_delay {*}$core_edge -min 0 $display_out

# clk: camera ports
set camera_in [get_ports {cam0_* cam1_* cam2_* cam3_*} -filter "direction == input"]
set camera_out [get_ports {cam0_* cam1_* cam2_* cam3_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 529 $camera_in
set_input_delay {*}$core_edge -min 0 $camera_in
set_output_delay {*}$core_edge -max 529 $camera_out
set_output_delay {*}$core_edge -min 0 $camera_out

# clk: downstream port
# The ECO raises this budget to 588 ps, see marb_func_eco.sdc.
if {![info exists downstream_budget]} {
    set downstream_budget 470
}
set downstream_in [get_ports dn_* -filter "direction == input"]
set downstream_out [get_ports dn_* -filter "direction == output"]
set_input_delay {*}$core_edge -max $downstream_budget $downstream_in
set_input_delay {*}$core_edge -min 0 $downstream_in
set_output_delay {*}$core_edge -max $downstream_budget $downstream_out
set_output_delay {*}$core_edge -min 0 $downstream_out

# clk: scan
set core_test_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max 588 $core_test_in
set_input_delay {*}$core_edge -min 0 $core_test_in
set_output_delay {*}$core_edge -max 588 $core_test_out
set_output_delay {*}$core_edge -min 0 $core_test_out

# ring_clk: ring port
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in[*] ring_in_valid ring_out_ready}]
set ring_out [get_ports {ring_out[*] ring_out_valid ring_in_ready}]
set_input_delay {*}$ring_edge -max 2250 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 2250 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# ring_clk: scan chain 16
set ring_test_in [get_ports {scan_in[16]}]
set ring_test_out [get_ports {scan_out[16]}]
set_input_delay {*}$ring_edge -max 2500 $ring_test_in
set_input_delay {*}$ring_edge -min 0 $ring_test_in
set_output_delay {*}$ring_edge -max 2500 $ring_test_out
set_output_delay {*}$ring_edge -min 0 $ring_test_out

# Resets
# Both resets are asserted asynchronously and released by synchronizers in
# their own domain, so each pin reaches only the reset pins of its own
# synchronizer. The other domain takes the synchronized reset, which the ring
# crossing below bounds. Every path from a reset pin is held to one period of
# its clock, ignoring clock latency, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# clk and ring_clk are asynchronous, and every path between them ends in a
# synchronizer or in data that a synchronized handshake qualifies. Each is
# held to one clk period, ignoring clock latency, and hold is not checked.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Orchha-MARB functional mode of marb_1g, the 1.0 GHz speed grade. Times in
# ps, loads in fF.
#
# The base's constraints (marb_func.sdc) hold their figures as numbers, and
# stay as they are with the released layouts. Here every figure that follows
# from the core clock is derived from its period: each port budget is the
# base's share of the period (specification, section Clocks and budgets), the
# scan ports take half of it, and the reset and crossing bounds are one
# period.
source /opt/signoff/sdc.tcl

# Clocks
set core_period 1000
set ring_period 5000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
# Jitter does not shrink with the period, so the uncertainty is the base's.
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A share of a period, in whole ps
proc share_of {period percent} {
    return [expr {round($period * $percent / 100.0)}]
}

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

# clk: display ports, 35% (350 ps)
set core_edge [at_mean_arrival clk]
set display_budget [share_of $core_period 35]
set display_in [get_ports {dsp0_* dsp1_*} -filter "direction == input"]
set display_out [get_ports {dsp0_* dsp1_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max $display_budget $display_in
set_input_delay {*}$core_edge -min 0 $display_in
set_output_delay {*}$core_edge -max $display_budget $display_out
set_output_delay {*}$core_edge -min 0 $display_out

# clk: camera ports, 45% (450 ps)
set camera_budget [share_of $core_period 45]
set camera_in [get_ports {cam0_* cam1_* cam2_* cam3_*} -filter "direction == input"]
set camera_out [get_ports {cam0_* cam1_* cam2_* cam3_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max $camera_budget $camera_in
set_input_delay {*}$core_edge -min 0 $camera_in
set_output_delay {*}$core_edge -max $camera_budget $camera_out
set_output_delay {*}$core_edge -min 0 $camera_out

# clk: downstream port, 40% (400 ps)
# The ECO raises this share to 50%, see marb_1g_func_eco.sdc.
if {![info exists downstream_share]} {
    set downstream_share 40
}
set downstream_budget [share_of $core_period $downstream_share]
set downstream_in [get_ports dn_* -filter "direction == input"]
set downstream_out [get_ports dn_* -filter "direction == output"]
set_input_delay {*}$core_edge -max $downstream_budget $downstream_in
set_input_delay {*}$core_edge -min 0 $downstream_in
set_output_delay {*}$core_edge -max $downstream_budget $downstream_out
set_output_delay {*}$core_edge -min 0 $downstream_out

# clk: scan, half the period (500 ps)
set core_test_budget [share_of $core_period 50]
set core_test_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
    scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_edge -max $core_test_budget $core_test_in
set_input_delay {*}$core_edge -min 0 $core_test_in
set_output_delay {*}$core_edge -max $core_test_budget $core_test_out
set_output_delay {*}$core_edge -min 0 $core_test_out

# ring_clk: ring port, 45% of the ring clock (2,250 ps)
set ring_edge [at_mean_arrival ring_clk]
set ring_budget [share_of $ring_period 45]
set ring_in [get_ports {ring_in[*] ring_in_valid ring_out_ready}]
set ring_out [get_ports {ring_out[*] ring_out_valid ring_in_ready}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max $ring_budget $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# ring_clk: scan chain 16, half the ring period (2,500 ps)
set ring_test_budget [share_of $ring_period 50]
set ring_test_in [get_ports {scan_in[16]}]
set ring_test_out [get_ports {scan_out[16]}]
set_input_delay {*}$ring_edge -max $ring_test_budget $ring_test_in
set_input_delay {*}$ring_edge -min 0 $ring_test_in
set_output_delay {*}$ring_edge -max $ring_test_budget $ring_test_out
set_output_delay {*}$ring_edge -min 0 $ring_test_out

# Resets
# Both resets are asserted asynchronously and released by synchronizers in
# their own domain, so each pin reaches only the reset pins of its own
# synchronizer. The other domain takes the synchronized reset, which the ring
# crossing below bounds. Every path from a reset pin is held to one period of
# its clock, ignoring clock latency, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks ring_clk]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# clk and ring_clk are asynchronous, and every path between them ends in a
# synchronizer or in data that a synchronized handshake qualifies. Each is
# held to one clk period, ignoring clock latency, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

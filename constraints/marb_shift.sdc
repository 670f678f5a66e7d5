# Orchha-MARB scan shift mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# Clocks
# Both clocks run at the tester's shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift with the reset synchronizers bypassed, as the tester drives the resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets inactive while it shifts, so the bypassed
# resets reach no flop and no handshake output.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register file has only a typical view, so it gets 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# clk: scan chains 0 to 15 and every port but the ring's
set core_edge [at_mean_arrival clk]
set core_in [get_ports {dsp0_* dsp1_* cam0_* cam1_* cam2_* cam3_* dn_* scan_en scan_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
    scan_in[15]} -filter "direction == input"]
set core_out [get_ports {dsp0_* dsp1_* cam0_* cam1_* cam2_* cam3_* dn_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14] scan_out[15]} -filter "direction == output"]
set_input_delay {*}$core_edge -max 5000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 5000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# ring_clk: scan chain 16 and the ring port
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in[*] ring_in_valid ring_out_ready scan_in[16]}]
set ring_out [get_ports {ring_out[*] ring_out_valid ring_in_ready scan_out[16]}]
set_input_delay {*}$ring_edge -max 5000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 5000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Ring crossing
# clk and ring_clk stay asynchronous in shift. Every path between them ends in
# a synchronizer or in data that a synchronized handshake qualifies, so each is
# held to one functional clk period, ignoring clock latency, without hold.
# marb_1g_shift.sdc sets its own period.
if {![info exists functional_period]} {
    set functional_period 1176
}
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $functional_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

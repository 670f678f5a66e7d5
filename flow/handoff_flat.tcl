# Hold inside a level at FF, timed alone and flat inside a small top
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MARB_VERILOG)
set design $::env(MARB_DESIGN)
set flat [expr {$::env(MARB_RUN) eq "flat"}]

# Small top
# clk and ring_clk reach the block and the top's flops straight from their
# ports, and each of three ports' handshakes gets a flop at each end. The
# top's own nets have no parasitics.
if {$flat} {
    set top $::env(MARB_WORK)/flat_top.v
    set file [open $top w]
    puts $file "module flat_top (input clk, input ring_clk, input rst_n, input ring_rst_n,"
    puts $file "  input scan_en, input scan_mode);"
    set connections {.clk(clk) .ring_clk(ring_clk) .rst_n(rst_n) .ring_rst_n(ring_rst_n)
        .scan_en(scan_en) .scan_mode(scan_mode)}
    set index 0
    foreach {input output} {dsp0_arvalid dsp0_arready cam0_awvalid cam0_awready dn_rvalid dn_arvalid} {
        puts $file "  wire ${input}_q, ${output}_d, ${output}_q, ${input}_n;"
        puts $file "  DFFHQNx1_ASAP7_75t_R launch_$index (.CLK(clk), .D(${output}_q), .QN(${input}_n));"
        puts $file "  INVx1_ASAP7_75t_R invert_$index (.A(${input}_n), .Y(${input}_q));"
        puts $file "  DFFHQNx1_ASAP7_75t_R capture_$index (.CLK(clk), .D(${output}_d), .QN(${output}_q));"
        lappend connections ".$input\(${input}_q)" ".$output\(${output}_d)"
        incr index
    }
    puts $file "  $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design flat_top
    read_spef -path u_block $::env(MARB_SPEF)
    set prefix u_block/
} else {
    link_design $design
    read_spef $::env(MARB_SPEF)
    set prefix ""
}
report_parasitic_annotation

# Constraints
# The alone run reads the level's standalone SDC. The flat run gives the
# top the same clocks, driver on the clock ports, derates, uncertainty,
# test controls and crossing bounds, which are all that reach a path
# between two of the block's registers.
set ::clock_tree_built 1
if {$flat} {
    set core_period $::env(MARB_CORE_PERIOD)
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    set_clock_uncertainty -setup 35 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
} else {
    read_sdc $::env(MARB_SDC)
}
set_propagated_clock [all_clocks]

# Hold slack of each register-to-register endpoint inside the block
set inside [lmap pin [all_registers -data_pins] {
    if {![string match "${prefix}*" [get_full_name $pin]]} continue
    set pin
}]
set starts [lmap pin [all_registers -clock_pins] {
    if {![string match "${prefix}*" [get_full_name $pin]]} continue
    set pin
}]
with_output_to_variable text [list report_checks -path_delay min -from $starts -to $inside \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 3]
set found 0
set worst ""
set report [open $::env(MARB_REPORT) w]
foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*?(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
        set pin [string range $pin [string length $prefix] end]
        puts $report "$pin $slack"
        incr found
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $pin $slack]
        }
    } elseif {[regexp {\((MET|VIOLATED)\)$} $line]} {
        puts "FAIL flat: unread report line: $line"
        exit 1
    }
}
close $report
if {!$found} {
    puts "FAIL flat: no register-to-register hold path inside the block"
    exit 1
}
puts [format "Hold %s: %d endpoints inside the block, worst %.1f ps at %s" $::env(MARB_RUN) $found \
    [lindex $worst 1] [lindex $worst 0]]

# Compared with the alone run, endpoint by endpoint
if {$flat} {
    set alone {}
    set file [open $::env(MARB_ALONE_REPORT)]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set alone {*}$line
        }
    }
    close $file
    set file [open $::env(MARB_REPORT)]
    set shifts {}
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2 && [dict exists $alone [lindex $line 0]]} {
            lappend shifts [list [expr {[lindex $line 1] - [dict get $alone [lindex $line 0]]}] [lindex $line 0]]
        }
    }
    close $file
    if {[llength $shifts] < 0.99 * [dict size $alone]} {
        puts "FAIL flat: only [llength $shifts] of [dict size $alone] endpoints of the alone run found flat"
        exit 1
    }
    set shifts [lsort -real -index 0 $shifts]
    set alone_worst [tcl::mathfunc::min {*}[dict values $alone]]
    puts [format "Flat against alone: %d endpoints, worst hold %.1f ps flat and %.1f ps alone,\
        endpoint slack changed by %.1f to %.1f ps (%s at the low end)" [llength $shifts] \
        [lindex $worst 1] $alone_worst [lindex $shifts 0 0] [lindex $shifts end 0] [lindex $shifts 0 1]]
}

# Resets and test controls of a level, timed through its models at a small top
set design $::env(MARB_DESIGN)
set mode $::env(MARB_MODE)
define_corners slow fast
read_liberty -corner slow $::env(MARB_SLOW_MODEL)
read_liberty -corner fast $::env(MARB_FAST_MODEL)
foreach lib $::env(MARB_SLOW_CELLS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(MARB_FAST_CELLS) {
    read_liberty -corner fast $lib
}

# Small top
# Flops drive rst_n, ring_rst_n and scan_en, and a port drives scan_mode.
set top $::env(MARB_WORK)/interface_top_$mode.v
set file [open $top w]
puts $file "module interface_top (input clk, input ring_clk, input scan_mode);
  wire rst_n, rst_d, ring_rst_n, ring_rst_d, scan_en, scan_en_d;
  DFFHQNx1_ASAP7_75t_R reset_source (.CLK(clk), .D(rst_n), .QN(rst_d));
  INVx1_ASAP7_75t_R reset_invert (.A(rst_d), .Y(rst_n));
  DFFHQNx1_ASAP7_75t_R ring_reset_source (.CLK(ring_clk), .D(ring_rst_n), .QN(ring_rst_d));
  INVx1_ASAP7_75t_R ring_reset_invert (.A(ring_rst_d), .Y(ring_rst_n));
  DFFHQNx1_ASAP7_75t_R scan_enable_source (.CLK(clk), .D(scan_en), .QN(scan_en_d));
  INVx1_ASAP7_75t_R scan_enable_invert (.A(scan_en_d), .Y(scan_en));
  $design u_marb (.clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .scan_mode(scan_mode));
endmodule"
close $file
read_verilog $top
link_design interface_top

# The integration notes' constraints for the four pins
if {$mode eq "func"} {
    set core_period $::env(MARB_CORE_PERIOD)
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    set_case_analysis 0 [get_pins u_marb/scan_en]
    set_case_analysis 0 [get_pins u_marb/scan_mode]
    set_max_delay $core_period -ignore_clock_latency -to [get_pins u_marb/rst_n]
    set_false_path -hold -to [get_pins u_marb/rst_n]
    set_max_delay 5000 -ignore_clock_latency -to [get_pins u_marb/ring_rst_n]
    set_false_path -hold -to [get_pins u_marb/ring_rst_n]
    set held {scan_en scan_mode}
    set timed {rst_n {clk setup} ring_rst_n {ring_clk setup}}
} else {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_case_analysis 1 [get_pins u_marb/scan_mode]
    set_case_analysis 1 [get_pins u_marb/rst_n]
    set_case_analysis 1 [get_pins u_marb/ring_rst_n]
    set held {rst_n ring_rst_n scan_mode}
    set timed {scan_en {clk setup clk hold ring_clk setup ring_clk hold}}
}
set_propagated_clock [all_clocks]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL interface: $message"
    incr failures
}

# Checks of the model at each timed pin, by clock and kind, at each corner
foreach {pin expected} $timed {
    set found {}
    foreach edge [get_timing_edges -to [get_pins u_marb/$pin]] {
        set role [$edge role]
        set clock [get_name [$edge from_pin]]
        if {$role ni {setup hold recovery removal}} {
            continue
        }
        set scene_index 0
        foreach corner {slow fast} {
            set values {}
            foreach arc [$edge timing_arcs] {
                lappend values [expr {1e12 * [lindex [$edge arc_delays $arc] [expr {2 * $scene_index + 1}]]}]
            }
            puts [format "Arc %s %s: %s from %s, %s %s ps" $mode $corner $pin $clock $role \
                [join [lmap value $values { format %.1f $value }] ", "]]
            incr scene_index
        }
        lappend found $clock $role
    }
    foreach {clock role} $expected {
        if {[lsearch -exact [lmap {c r} $found { list $c $r }] [list $clock $role]] < 0} {
            fail "$pin has no $role arc from $clock in the $mode models"
        }
    }
    foreach {clock role} $found {
        if {[lsearch -exact [lmap {c r} $expected { list $c $r }] [list $clock $role]] < 0} {
            fail "$pin has a $role arc from $clock that the notes do not give"
        }
    }

    # A constrained path from the driving flop at each corner
    foreach corner {slow fast} {
        foreach side {max min} {
            with_output_to_variable text [list report_checks -to [get_pins u_marb/$pin] -corner $corner \
                -path_delay $side -format end -digits 1]
            set slacks [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text]
            if {[llength $slacks]} {
                puts "Path $mode $corner $side: to $pin, slack [lindex $slacks 1] ps"
            } elseif {$side eq "max" || "hold" in $expected || "removal" in $expected} {
                fail "no $side path reaches a check at $pin at the $corner corner"
            }
        }
    }
}

# Held pins carry no path at all
foreach pin $held {
    with_output_to_variable text [list report_checks -through [get_pins u_marb/$pin] -unconstrained \
        -path_delay min_max -format end]
    if {![string match "*No paths found*" $text]} {
        fail "$pin is held in $mode mode but a path runs through it"
    } else {
        puts "Held $mode: $pin"
    }
}

# Nothing from the four pins left unconstrained
with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
}
foreach line [split $text "\n"] {
    if {[string trim $line] in [lmap pin [concat $held [dict keys $timed]] { string cat u_marb/ $pin }]} {
        fail "unconstrained at the top: [string trim $line]"
    }
}

if {$failures} {
    exit 1
}
puts "PASS interface $mode: [join [dict keys $timed] {, }] reach the models' checks at both corners,\
    [join $held {, }] held"

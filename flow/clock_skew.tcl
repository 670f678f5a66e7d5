# Core clock skew at one corner and mode
# The skew is the spread of the late clk arrival over every register and
# register file clock pin, on extracted wires, against the specification's
# limit of 80 ps. Clock gates are no sinks and are left out.
set skew_limit 80.0

foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc spread {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            error "clock skew: $clock reaches [get_full_name $pin] with no arrival"
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

set label "$::env(MARB_MODE) $::env(MARB_CORNER)"
foreach clock {clk ring_clk} {
    set arrivals [spread $clock]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d clock pins, latency %.1f to %.1f ps, skew %.1f ps" \
        $label $clock [llength $arrivals] $earliest $latest $skew]
    puts "  earliest $earliest_pin"
    puts "  latest $latest_pin"
    if {$clock eq "clk"} {
        set core_skew $skew
    }
}

if {$core_skew > $skew_limit} {
    puts [format "FAIL clock skew %s: %.1f ps, over %.0f ps" $label $core_skew $skew_limit]
    exit 1
}
puts [format "PASS clock skew %s: %.1f ps, limit %.0f ps" $label $core_skew $skew_limit]

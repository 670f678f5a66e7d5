# Slack of the cam2 and cam3 port flops in the base
# The specification keeps at least 150 ps of setup slack at SS on the paths
# next to the boundary flops that the ECO moves, to pay for the longer wire
# after the move: the paths that leave each input's capture flop, and the
# paths that arrive at each output's launch flop. MARB_MIN_SLACK gives the
# limit in ps.
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set limit $::env(MARB_MIN_SLACK)

# The boundary flops as the ECO finds them
source [file join [file dirname [info script]] port_flops.tcl]
set found [port_flops {^cam[23]_}]
set capture [dict get $found capture]
set launch [dict get $found launch]
set ports [dict get $found ports]
puts [format "port flops: %d capture flops and %d launch flops of %d cam2 and cam3 ports" \
    [llength $capture] [llength $launch] $ports]
if {$ports == 0 || [llength $capture] == 0 || [llength $launch] == 0} {
    puts "FAIL port flops: no cam2 or cam3 ports, or no capture or launch flops found"
    exit 1
}

# Register-to-register paths next to the port flops: those that leave a
# capture flop, and those that arrive at a launch flop. Their wires grow when
# the flop moves to the new edge. The paths between a port flop and its pin
# keep the port budgets, and the pin moves with the flop.
proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        lappend pins {*}[get_pins -of_objects [get_cells $cell] -filter "is_register_clock == 1"]
    }
    return $pins
}
proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
            if {[get_property [get_property $pin liberty_port] name] eq "D"} { lappend pins $pin }
        }
    }
    return $pins
}
set register_clocks [all_registers -clock_pins]
set status 0
foreach {side from to} [list \
        "paths leaving the capture flops" [clock_pins $capture] $register_clocks \
        "paths arriving at the launch flops" $register_clocks [data_pins $launch]] {
    if {$side eq "paths leaving the capture flops"} {
        set paths [find_timing_paths -from $from -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    } else {
        set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    set worst ""
    set where ""
    set count 0
    set under 0
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set slack [get_property $path slack]
        incr count
        if {$slack < $limit} { incr under }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path startpoint]] to [get_full_name $end]"
        }
    }
    if {$worst eq ""} {
        puts "FAIL port flops, $side: no register-to-register path found"
        set status 1
        continue
    }
    # Slacks come in the user's time unit, ps for ASAP7
    set line [format "%s: worst setup slack %.1f ps, %s; %d of %d endpoints under %s ps" \
        $side $worst $where $under $count $limit]
    if {$worst < $limit} {
        puts "FAIL port flops, $line"
        set status 1
    } else {
        puts "PASS port flops, $line"
    }
}
exit $status

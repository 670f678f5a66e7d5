# Read-back of a level's netlist, SPEF and SDC at one corner and mode
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MARB_VERILOG)
link_design $::env(MARB_DESIGN)
puts "Netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

read_spef $::env(MARB_SPEF)
report_parasitic_annotation -report_unannotated

# Standalone constraints as handed off, on the built tree
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
check_setup -verbose

set label "$::env(MARB_MODE) $::env(MARB_CORNER)"
puts [format "Slack %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

# Port timing against the sourced SDC's
# Each endpoint line of the two reports (required, arrival, slack), for a
# rising and a falling start or end apart, must agree within 0.01 ps, the
# rounding of the reference times.
proc port_timing {text} {
    set found {}
    set transition ""
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^transition (\S+)$} $line -> option]} {
            set transition $option
            set group ""
        } elseif {[regexp {^(\S+/\S+) group (.*)$} $line -> check name]} {
            set group "$check $name"
        } elseif {$transition ne "" && $group ne "" && [regexp {^(\S+) .*?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} \
                $line -> endpoint required arrival slack]} {
            dict set found "$transition $group $endpoint" [list $required $arrival $slack]
        } elseif {[regexp {\((MET|VIOLATED)\)$} $line]} {
            puts "FAIL standalone SDC: unread report line: $line"
            exit 1
        }
    }
    return $found
}

source [file join [file dirname [info script]] port_report.tcl]
set standalone [port_timing $port_text]
set file [open $::env(MARB_PORT_REPORT)]
set sourced [port_timing [read $file]]
close $file
foreach option {rise_from fall_from rise_to fall_to} {
    if {![llength [dict keys $sourced "$option *"]]} {
        puts "FAIL standalone SDC: the sourced SDC's report has no $option endpoint"
        exit 1
    }
}
set largest 0.0
set differences {}
dict for {key values} $sourced {
    if {![dict exists $standalone $key]} {
        lappend differences "$key: missing"
        continue
    }
    foreach a $values b [dict get $standalone $key] {
        set largest [expr {max($largest, abs($a - $b))}]
        if {abs($a - $b) > 0.01} {
            lappend differences "$key: $values against [dict get $standalone $key]"
            break
        }
    }
}
dict for {key values} $standalone {
    if {![dict exists $sourced $key]} {
        lappend differences "$key: not in the sourced SDC's report"
    }
}
puts [format "Port timing %s: %d endpoint and transition pairs from inputs or at outputs, standalone SDC within %.3f ps of the sourced one" \
    $label [dict size $sourced] $largest]
if {![dict size $sourced] || [llength $differences]} {
    puts "FAIL standalone SDC: [llength $differences] endpoints differ, [lrange $differences 0 4]"
    exit 1
}

# Model pins against the netlist's ports
# The model lists each bus and its bits, so a bus name counts as a port too.
read_liberty $::env(MARB_MODEL)
set ports [lmap port [get_ports *] { get_full_name $port }]
set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
set pins [lmap pin [get_lib_pins $::env(MARB_LIBRARY)/$::env(MARB_DESIGN)/*] { get_name $pin }]
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $ports || $pin in $buses} continue; set pin }]
puts "Model $::env(MARB_LIBRARY): [llength $pins] pins and buses for [llength $ports] ports"
if {[llength $missing] || [llength $extra]} {
    puts "FAIL model pins: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    exit 1
}
puts "PASS $label: netlist linked, SPEF read, the standalone SDC times the ports as the sourced one, model pins match the ports"

# Worst setup path of each kind at the slow corner: the grant loop, the
# camera read-ready fan-outs, the downstream ports, the register files, the
# other ports and the rest. A placed database is timed on estimated wires, a
# routed one on extracted wires. The database is only read.
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
set routed [expr {[info exists ::env(MARB_ROUTED)] && $::env(MARB_ROUTED)}]
set ::clock_tree_built [expr {$routed || ([info exists ::env(MARB_CTS)] && $::env(MARB_CTS))}]
read_sdc $::env(MARB_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Pins of every register file
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
        lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
}

set hub_starts [get_pins -of_objects [get_cells -hierarchical -regexp {g_queue.*u_queue\.(age|valid).*}] \
    -filter "is_register_clock == 1"]
set hub_ends [get_pins -of_objects [get_cells -hierarchical -regexp {u_arbiter\..*}] -filter "direction == input"]
set kinds [list \
    "grant loop" [list -from $hub_starts -to $hub_ends] \
    "camera read ready" [list -from [get_ports {cam*_rready}]] \
    "downstream inputs" [list -from [get_ports dn_* -filter "direction == input"]] \
    "downstream outputs" [list -to [get_ports dn_* -filter "direction == output"]] \
    "register files" [list -to $macro_pins] \
    "display ports" [list -through [get_ports {dsp0_* dsp1_*}]] \
    "camera ports" [list -through [get_ports {cam0_* cam1_* cam2_* cam3_*}]]]
foreach {kind options} $kinds {
    set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "path kind %-20s no path" $kind]
        continue
    }
    set path [lindex $paths 0]
    puts [format "path kind %-20s worst setup slack %7.1f ps, %s to %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "path kind %-20s worst setup slack %7.1f ps" "whole design" [worst_slack -max]]
foreach {kind options} [lrange $kinds 0 3] {
    report_checks {*}$options -path_delay max -fields {fanout cap slew} -digits 1
}

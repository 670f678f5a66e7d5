# The kinds of setup path that the layout reports are judged by: the grant
# loop, the camera read-ready fan-outs, the inputs of cam2 and cam3 (which
# the ECO moves to the north edge), the downstream ports, the register files,
# the display and camera ports, and the whole design. path_kinds returns
# name and report_checks options in turn; path_kind_report prints the worst
# setup path of each kind, each line after a prefix.
proc path_kinds {} {
    set macro_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] eq "fakeregfile_128x64"} {
            lappend macro_pins {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set hub_starts [get_pins -of_objects [get_cells -hierarchical -regexp {g_queue.*u_queue\.(age|valid).*}] \
        -filter "is_register_clock == 1"]
    set hub_ends [get_pins -of_objects [get_cells -hierarchical -regexp {u_arbiter\..*}] -filter "direction == input"]
    return [list \
        "grant loop" [list -from $hub_starts -to $hub_ends] \
        "camera read ready" [list -from [get_ports {cam*_rready}]] \
        "cam2/cam3 inputs" [list -from [get_ports {cam2_* cam3_*} -filter "direction == input"]] \
        "downstream inputs" [list -from [get_ports dn_* -filter "direction == input"]] \
        "downstream outputs" [list -to [get_ports dn_* -filter "direction == output"]] \
        "register files" [list -to $macro_pins] \
        "display ports" [list -through [get_ports {dsp0_* dsp1_*}]] \
        "camera ports" [list -through [get_ports {cam0_* cam1_* cam2_* cam3_*}]]]
}

proc path_kind_report {prefix kinds} {
    foreach {kind options} $kinds {
        set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "%spath kind %-20s no path" $prefix $kind]
            continue
        }
        set path [lindex $paths 0]
        puts [format "%spath kind %-20s worst setup slack %7.1f ps, %s to %s" $prefix $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts [format "%spath kind %-20s worst setup slack %7.1f ps" $prefix "whole design" [worst_slack -max]]
}

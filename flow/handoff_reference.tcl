# Reference points of a level's port budgets at one corner and mode
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MARB_VERILOG)
link_design $::env(MARB_DESIGN)
read_spef $::env(MARB_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        # The path's tag names its clock, the edge and whether it is a clock path.
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
            lappend found [expr {1e12 * [$path arrival]}]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "no $side arrival of $clock at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$found]
}

# Each clock's reference register, as the sign-off command's procedures
# choose it, and its early and late arrival for the standalone SDC
set times [open $::env(MARB_TIMES) w]
puts $times "# [file tail $::env(MARB_VERILOG)] and [file tail $::env(MARB_SPEF)]"
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        puts "FAIL reference: $clock has no reference register ($words)"
        exit 1
    }
    set pin [lindex $words 3]
    set early [clock_arrival $pin $clock min]
    set late [clock_arrival $pin $clock max]
    puts $times "$clock [get_full_name $pin] $early $late"
    puts [format "Reference %s: %s, early %.1f ps, late %.1f ps" $clock [get_full_name $pin] $early $late]
}
close $times

# Port timing with the sourced SDC, which the standalone one must reproduce
source [file join [file dirname [info script]] port_report.tcl]
set report [open $::env(MARB_PORT_REPORT) w]
puts $report $port_text
close $report

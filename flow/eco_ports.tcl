# Downstream port margin for the ECO
# The ECO raises the downstream input and output delays to 50% of the period
# (588 ps for marb, 500 ps for marb_1g; MARB_DN_BUDGET names it) and leaves
# the clock tree as it is. The base database must already meet setup on
# every path through a dn_ port with that budget, at the slow corner on
# extracted wires.
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

set inputs [get_ports dn_* -filter "direction == input"]
set outputs [get_ports dn_* -filter "direction == output"]
set margins {}
foreach {side ports} [list from $inputs to $outputs] {
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1]
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lappend margins $slack
    puts [format "downstream %s ports: worst setup slack %.1f ps, %s to %s" \
        [expr {$side eq "from" ? "input" : "output"}] $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -from $inputs -path_delay max -fields {fanout cap slew} -digits 1
report_checks -to $outputs -path_delay max -fields {fanout cap slew} -digits 1

set budget [expr {[info exists ::env(MARB_DN_BUDGET)] ? $::env(MARB_DN_BUDGET) : 588}]
set margin [tcl::mathfunc::min {*}$margins]
if {$margin < 0} {
    puts [format "FAIL downstream margin at %s ps: %.1f ps" $budget $margin]
    exit 1
}
puts [format "PASS downstream margin at %s ps: %.1f ps" $budget $margin]

# Worst setup path of each kind at the slow corner: the grant loop, the
# camera read-ready fan-outs, the inputs of cam2 and cam3, the downstream
# ports, the register files, the other ports and the rest. A placed database is timed on estimated wires, a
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

source [file join [file dirname [info script]] path_kind_list.tcl]
set kinds [path_kinds]
path_kind_report "" $kinds
foreach {kind options} [lrange $kinds 0 3] {
    report_checks {*}$options -path_delay max -fields {fanout cap slew} -digits 1
}

# Parasitics and timing model of a routed level at one corner and mode
# The session must hold one corner's libraries and one scene, or the fast
# model would get the slow clock-to-output and hide hold misses at the top.
set corners [lsort -unique [concat {*}[lmap lib $::env(MARB_LIBS) {
    lrange [regexp -inline {_(SS|TT|FF)_} [file tail $lib]] 1 1
}]]]
if {[llength $corners] != 1} {
    error "timing model: libraries of corners {$corners} in one session"
}
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
if {[llength [sta::scenes]] != 1} {
    error "timing model: [llength [sta::scenes]] scenes in one session"
}

# Constraints
# The SDC comes without set_driving_cell, which the model would otherwise add
# to every arc from the clock port. Port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The first mode at a corner extracts them with the platform's rules and
# writes the corner's SPEF, and the other modes read that file.
if {$::env(MARB_EXTRACT)} {
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(MARB_SPEF)
}
read_spef $::env(MARB_SPEF)

report_parasitic_annotation

write_timing_model -library_name $::env(MARB_LIBRARY) $::env(MARB_MODEL)

# Hold of the routed database at FF alone
# With both corners loaded, an input port's budget counts from the register
# nearest the mean clock arrival of the two corners together. At FF that
# register can clock 12 ps later than the one that FF alone gives, which is
# how sign-off reads it, so the ports' hold was judged 12 ps too kindly. Hold
# is therefore repaired once more in a session of FF alone.
define_corners fast
foreach lib $::env(MARB_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(MARB_ODB)

# The SDC's port drivers name the slow library, which this session lacks,
# so they are read from the fast one.
set handle [open $::env(MARB_SDC)]
set constraints [string map {_SS_nldm_ _FF_nldm_} [read $handle]]
close $handle
set fast_sdc [file rootname $::env(MARB_OUT)]_fast.sdc
set handle [open $fast_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $fast_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(MARB_DONT_USE)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Before
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -min -digits 1

# Repair
repair_routed_timing -hold_margin 5 -skip_design -rounds 2 -extract_args [list -ext_model_file $rules]

# After
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
check_placement
write_db $::env(MARB_OUT)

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
read_sdc $::env(MARB_SDC)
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

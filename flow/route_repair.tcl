# Repair of the routed database
# What detailed routing leaves of setup, hold, slew and capacitance misses is
# repaired on extracted parasitics at both corners, and each round is routed
# and extracted again.
define_corners slow fast
foreach lib $::env(MARB_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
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
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# Repair
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $rules]

# After
extract_parasitics -for_timing -ext_model_file $rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
check_placement
write_db $::env(MARB_OUT)

# Timing of one placed stage at the slow corner, with estimated wires
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
read_sdc $::env(MARB_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Whole design
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
check_setup -verbose

# Downstream port paths
report_checks -path_delay max -through [get_ports dn_*] -group_path_count 5 -format end -digits 1
report_checks -path_delay max -through [get_ports dn_*] -fields {fanout cap slew} -digits 1

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_failing_paths -format tsv -slack_max 60 -max_count 40

# Port timing of the loaded design into port_text: paths from the inputs and
# to the outputs, one line per endpoint, rising and falling starts and ends
# apart, since a rising and a falling path to one endpoint can tie within the
# report's rounding. The body of with_output_to_variable does not see the
# caller's variables, so each report is written out in full.
with_output_to_variable rise_from {
    report_checks -path_delay min_max -rise_from [all_inputs -no_clocks] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3
}
with_output_to_variable fall_from {
    report_checks -path_delay min_max -fall_from [all_inputs -no_clocks] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3
}
with_output_to_variable rise_to {
    report_checks -path_delay min_max -rise_to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3
}
with_output_to_variable fall_to {
    report_checks -path_delay min_max -fall_to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 1 -format end -digits 3
}
set port_text ""
foreach option {rise_from fall_from rise_to fall_to} {
    append port_text "transition $option\n" [set $option] "\n"
}

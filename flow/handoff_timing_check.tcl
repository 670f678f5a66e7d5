# Read-back of a level's netlist, SPEF and SDC at one corner and mode
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_verilog $::env(MARB_VERILOG)
link_design $::env(MARB_DESIGN)
puts "Netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

read_spef $::env(MARB_SPEF)
report_parasitic_annotation -report_unannotated

# Constraints as handed off, on the built tree
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
check_setup -verbose

set label "$::env(MARB_MODE) $::env(MARB_CORNER)"
puts [format "Slack %s: setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

# Model pins against the netlist's ports
# The model lists each bus and its bits, so a bus name counts as a port too.
read_liberty $::env(MARB_MODEL)
set ports [lmap port [get_ports *] { get_full_name $port }]
set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port {} }]]
set pins [lmap pin [get_lib_pins $::env(MARB_LIBRARY)/$::env(MARB_DESIGN)/*] { get_name $pin }]
set missing [lmap port $ports { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $ports || $pin in $buses} continue; set pin }]
puts "Model $::env(MARB_LIBRARY): [llength $pins] pins and buses for [llength $ports] ports"
if {[llength $missing] || [llength $extra]} {
    puts "FAIL model pins: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    exit 1
}
puts "PASS $label: netlist linked, SPEF and SDC read, model pins match the ports"

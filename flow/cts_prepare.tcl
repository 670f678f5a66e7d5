# Clock tree preparation

# Clock wires
# The platform prices clock wires at 51 ohm/um, an average over all layers.
# The trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# Register file clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops around them. Their clock pins leave the clk net here
# and are hung on register leaves once the tree stands (cts_finish.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
puts "clock tree: [llength $::macro_clock_pins] register file clock pins taken off clk"

# Scan enable
source [file join [file dirname [info script]] scan_enable_tree.tcl]

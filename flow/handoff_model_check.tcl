# Read-back of a level's timing models in one mode, slow against fast
# The two models are read as two corners of one instance. Every
# clock-to-output arc must be faster at the fast corner, which a model
# written with both corners loaded would break.
set design $::env(MARB_DESIGN)
define_corners slow fast
read_liberty -corner slow $::env(MARB_SLOW_MODEL)
read_liberty -corner fast $::env(MARB_FAST_MODEL)

set wrapper $::env(MARB_WORK)/model_top.v
set file [open $wrapper w]
puts $file "module model_top ();\n  $design u_block ();\nendmodule"
close $file
read_verilog $wrapper
link_design model_top

# Latest clock-to-output of each output pin at one corner, in ps. An edge
# gives the early and late delay of each corner in turn.
proc clock_to_output {corner} {
    set early [expr {2 * [lsearch [sta::scenes] $corner]}]
    set found {}
    foreach pin [get_pins u_block/* -filter "direction == output"] {
        foreach edge [get_timing_edges -to $pin] {
            if {[$edge role] ne "Reg Clk to Q"} {
                continue
            }
            foreach arc [$edge timing_arcs] {
                set delays [$edge arc_delays $arc]
                set time [expr {1e12 * max([lindex $delays $early], [lindex $delays $early+1])}]
                set name [get_full_name $pin]
                if {![dict exists $found $name] || $time > [dict get $found $name]} {
                    dict set found $name $time
                }
            }
        }
    }
    return $found
}

proc summary {label times} {
    set values [dict values $times]
    puts [format "Model %s: %d pins, %d inputs, %d outputs with a clock arc, %.1f to %.1f ps" $label \
        [llength [get_pins u_block/*]] [llength [get_pins u_block/* -filter "direction == input"]] \
        [dict size $times] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set slow [clock_to_output slow]
summary slow $slow
set fast [clock_to_output fast]
summary fast $fast

set failures 0
if {![dict size $slow] || [lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    puts "FAIL models: the two models have different clock-to-output arcs"
    incr failures
}
dict for {pin time} $fast {
    if {[dict exists $slow $pin] && $time >= [dict get $slow $pin]} {
        puts [format "FAIL models: %s %.1f ps at the fast corner, %.1f ps at the slow one" \
            $pin $time [dict get $slow $pin]]
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS models: every clock-to-output arc is faster at the fast corner"

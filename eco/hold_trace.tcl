# Where the ECO's first hold repair puts its delay cells, and why
# Sourced by the traced copy of eco/marb_eco.tcl that eco/hold_trace.py
# writes: hold_trace_before runs just before the first hold repair, on the
# same parasitics of the global routes, and hold_trace_after just after it.
# The copy then ends, and writes no database.
#
# hold_trace_before keeps the hold slack (slack_min, the worst over both
# corners) of every connected input pin, and the names of the cells that
# stand. hold_trace_after takes each cell that the repair added and sorts it
# by the worst slack that its loads had before the repair:
#   missed  under the repair's margin: an end, or a pin on the way to one,
#           that missed hold
#   met     at the margin or more: padding of a path that already met it
#   behind  every load is another added cell: a chain of delay cells
#   none    no load had a timed slack
# It writes one line a cell to the file that MARB_TRACE_OUT names, and the
# counts to the log.

proc hold_trace_before {} {
    set ::hold_trace_slack [dict create]
    set ::hold_trace_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::hold_trace_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} {
                dict set ::hold_trace_slack $name $slack
            }
        }
    }
    puts "hold trace: before the repair, [dict size $::hold_trace_slack] input pins with a hold slack"
}

proc hold_trace_after {margin} {
    set counts [dict create missed 0 met 0 behind 0 none 0]
    set met_slacks {}
    set out [open $::env(MARB_TRACE_OUT) w]
    puts $out "# cell master kind worst_slack_before_ps loads"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::hold_trace_cells [$inst getName]]} {
            continue
        }
        set loads {}
        set worst ""
        set all_added 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
                lappend loads $name
                if {[dict exists $::hold_trace_cells [[$load getInst] getName]]} {
                    set all_added 0
                }
                if {[dict exists $::hold_trace_slack $name]} {
                    set slack [dict get $::hold_trace_slack $name]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
        }
        if {[llength $loads] > 0 && $all_added} {
            set kind behind
        } elseif {$worst eq ""} {
            set kind none
        } elseif {$worst < $margin} {
            set kind missed
        } else {
            set kind met
            lappend met_slacks $worst
        }
        dict incr counts $kind
        set shown [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        puts $out "[$inst getName] [[$inst getMaster] getName] $kind $shown $loads"
    }
    close $out
    set added [tcl::mathop::+ {*}[dict values $counts]]
    puts "hold trace: $added cells added by the hold repair, margin $margin ps"
    foreach kind {missed met behind none} {
        puts "hold trace: $kind [dict get $counts $kind]"
    }
    if {[llength $met_slacks] > 0} {
        set met_slacks [lsort -real $met_slacks]
        puts [format "hold trace: met, worst slack of the loads before: %.1f to %.1f ps" \
            [lindex $met_slacks 0] [lindex $met_slacks end]]
    }
}

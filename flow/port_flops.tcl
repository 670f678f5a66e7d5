# Boundary flops of the ports whose names match a pattern
# An input is followed through buffers and inverters to the flops it feeds,
# an output back through them to the flop that drives it. Returns a dict
# with the names of the capture flops and of the launch flops, and the
# number of ports matched.
proc passes_through {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc port_flops {pattern} {
    set capture [dict create]
    set launch [dict create]
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} {
            continue
        }
        incr ports
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set frontier [list $net]
            while {[llength $frontier] > 0} {
                set next {}
                foreach net $frontier {
                    foreach iterm [$net getITerms] {
                        if {[$iterm getIoType] ne "INPUT"} {
                            continue
                        }
                        set inst [$iterm getInst]
                        if {[[$inst getMaster] isSequential]} {
                            dict set capture [$inst getName] 1
                        } elseif {[passes_through $inst]} {
                            lappend next [[$inst findITerm Y] getNet]
                        }
                    }
                }
                set frontier $next
            }
        } else {
            while {$net ne "NULL"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm getIoType] eq "OUTPUT"} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq ""} {
                    break
                }
                if {[[$driver getMaster] isSequential]} {
                    dict set launch [$driver getName] 1
                    break
                }
                if {![passes_through $driver]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return [dict create capture [lsort [dict keys $capture]] launch [lsort [dict keys $launch]] ports $ports]
}

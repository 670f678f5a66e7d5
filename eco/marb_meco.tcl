# Metal-only ECO of marb_eco: the patch of release 1.1 on spare cells
# Runs on marb_eco's routed database. The commands of eco/meco_patch.py name
# every connection; no cell is added, removed, moved or resized, and only the
# changed nets are routed again.

# Libraries and base
define_corners slow fast
foreach lib $::env(MARB_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(MARB_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(MARB_BASE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set start_time [clock seconds]

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "meco: %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# Cells, places and masters of the base
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $cells
}
set base_cells [snapshot]

# Instances by name, without escapes and without the kind suffix that
# synthesis gives registers
set by_name [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z]+(_[A-Z0-9]+)*_$} $name {} name
    dict set by_name $name $inst
}

proc instance {name} {
    if {![dict exists $::by_name $name]} {
        error "meco: no instance $name in the base"
    }
    return [dict get $::by_name $name]
}

proc pin_of {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "meco: no pin $pin on $name"
    }
    return $iterm
}

# The copy of a driver's signal nearest a place: the driver's own net or one
# behind the buffers that the base put on it. The fill levels of cam2 and
# cam3 come from flops that the top-level ECO moved to the north edge, and
# the patch reads them beside the hub, so it takes the base's buffered copy
# there rather than a wire from the edge.
proc nearest_copy {net x y} {
    set block [ord::get_db_block]
    set best $net
    set best_distance ""
    set frontier [list $net]
    set seen [dict create]
    while {[llength $frontier] > 0} {
        set next {}
        foreach candidate $frontier {
            if {[dict exists $seen [$candidate getName]]} {
                continue
            }
            dict set seen [$candidate getName] 1
            foreach iterm [$candidate getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    lassign [$inst getLocation] driver_x driver_y
                    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set frontier $next
    }
    return $best
}

# A repeater for a net whose copies all stand far from a patch input: a
# free spare buffer beside the net's load nearest that input, so that the
# base's long wire gains no more than the buffer's pin. The patch cells
# never take spare buffers from this list, which leaves out every spare that
# the commands name.
set repeater_reach [expr {50 * [$block getDbUnitsPerMicron]}]
set free_buffers {}
set named [dict create]
set handle [open $::env(MARB_PATCH_COMMANDS)]
foreach word [regexp -all -inline {spare_\w+} [read $handle]] {
    dict set named $word 1
}
close $handle
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && ![dict exists $named [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend free_buffers $inst
    }
}
set repeaters [dict create]

proc repeated {net x y} {
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            if {abs($driver_x - $x) + abs($driver_y - $y) <= $::repeater_reach} {
                return $net
            }
            continue
        }
        lassign [[$iterm getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $load_x $load_y]
        }
    }
    if {$nearest eq ""} {
        return $net
    }
    lassign $nearest - load_x load_y
    if {[dict exists $::repeaters [$net getName]]} {
        return [dict get $::repeaters [$net getName]]
    }
    set best ""
    foreach buffer $::free_buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $load_x) + abs($buffer_y - $load_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $buffer]
        }
    }
    if {$best eq ""} {
        error "meco: no free spare buffer to repeat [$net getName]"
    }
    set buffer [lindex $best 1]
    set ::free_buffers [lsearch -all -inline -not -exact $::free_buffers $buffer]
    set copy [odb::dbNet_create [ord::get_db_block] "meco_repeat_[$buffer getName]"]
    rewire [$buffer findITerm A] $net
    rewire [$buffer findITerm Y] $copy
    dict set ::spares_used [$buffer getName] 1
    dict set ::repeaters [$net getName] $copy
    puts [format "meco: %s repeats %s, %.1f um from its nearest load" [$buffer getName] [$net getName] \
        [expr {[lindex $best 0] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $copy
}

# The net that a reference of the commands names
proc net_of {words} {
    set block [ord::get_db_block]
    switch [lindex $words 0] {
        pin {
            set net [[pin_of [lindex $words 1] [lindex $words 2]] getNet]
            if {$net eq "NULL"} {
                error "meco: [lindex $words 1]/[lindex $words 2] drives no net"
            }
            return $net
        }
        port {
            return [[$block findBTerm [lindex $words 1]] getNet]
        }
        new {
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $words 1]]
            }
            return $net
        }
        default {
            error "meco: no net for '$words'"
        }
    }
}

# Patch
# Each spare input leaves its tie for the patch net, each changed point of
# the base leaves its old driver for the patch, and VERSION bits move from
# one kept tie to the other.
# Spares, cut points and VERSION cells and the spares' tie nets are
# dont_touch, which the database applies to their connections too, so each
# is lifted for the change alone.
set touched [dict create]
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict set ::touched [$net getName] 1
}

set spares_used [dict create]
set targets 0
set handle [open $::env(MARB_PATCH_COMMANDS)]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set command [lindex $line 0]
    switch $command {
        connect -
        drive {
            lassign $line - name pin
            set inst [instance $name]
            if {![string match spare_* [$inst getName]]} {
                error "meco: $name is no spare"
            }
            dict set spares_used $name 1
            set net [net_of [lrange $line 3 end]]
            if {$command eq "connect" && [lindex $line 3] eq "pin"} {
                lassign [$inst getLocation] x y
                set net [repeated [nearest_copy $net $x $y] $x $y]
            }
            rewire [pin_of $name $pin] $net
        }
        target {
            lassign $line - name pin
            rewire [pin_of $name $pin] [net_of [lrange $line 3 end]]
            incr targets
        }
        default {
            error "meco: unknown command '$line'"
        }
    }
}
close $handle
puts "meco: [dict size $spares_used] spares used, $targets points of the base rewired, [dict size $touched] nets touched"

# Nothing but connections may differ from the base.
set after [snapshot]
if {[dict size $after] != [dict size $base_cells]} {
    error "meco: the cell count changed"
}
dict for {name place} $base_cells {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        error "meco: $name was moved, resized or removed"
    }
}

# Nets left without a load or a driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set loads 0
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "meco: net $name has $drivers drivers"
    }
    if {$loads == 0} {
        puts "meco: net $name is left without a load"
    }
}

# Routing of the changed nets alone
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(MARB_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1

# Figures
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
report_slack final
report_clock_skew -clocks clk
puts "meco: [expr {[clock seconds] - $start_time}] s"

write_db $::env(MARB_ECO_ODB)
write_def $::env(MARB_ECO_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(MARB_ECO_VERILOG)

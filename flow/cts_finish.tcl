# Clock tree completion
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leaves of a port's tree: the nets behind buffers alone whose every load is
# a register clock pin, each with its driving buffer. Nets behind a clock
# gate are left out, since a macro or a moved flop must not be gated, and so
# are nets that also drive clock gates or buffers, which sit higher in the
# tree.
proc register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && ![string match BUF* [$master getName]]
        && ![string match ICG* [$master getName]]}]
}

proc clock_leaves {port} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
    set leaves {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            set driver ""
            set registers 0
            set others 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT"} {
                    set driver $inst
                } elseif {[register_pin $iterm]} {
                    incr registers
                } else {
                    incr others
                    if {[string match BUF* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            if {$registers > 0 && $others == 0 && $driver ne ""} {
                lappend leaves [list $net $driver]
            }
        }
        set frontier $next
    }
    return $leaves
}

proc location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest_leaf {leaves x y} {
    set best ""
    foreach leaf $leaves {
        lassign [location [lindex $leaf 1]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

# A new leaf beside a standing one: a copy of its buffer, or another master,
# on the same parent net, so that the two see the same latency, driving a net
# of its own. The
# net takes another name than the buffer, since a netlist reader refuses a
# cell and a wire of one name.
proc add_leaf {twin name x y {master ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$master eq ""} {
        set master [$twin getMaster]
    }
    set leaf [odb::dbInst_create $block $master $name]
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[$twin findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    return $net
}

set leaves [clock_leaves clk]
puts "clock tree: [llength $leaves] register leaves on the clk tree ahead of any clock gate"

# Register file clock pins
# Both clock pins of a macro (50 fF together) get a leaf of their own, beside
# the pins and on the parent net of the nearest register leaf. On a register
# leaf they would slow its edge to over 130 ps, and a copy of a small leaf
# buffer gave them 90 ps, so the leaf is a BUFx12f. It stands just beyond the
# pin-access gap in front of the pins.
set ::pin_access_gap 5.0
set macro_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_leaves {}
foreach inst_name [lsort -unique [lmap entry $::macro_clock_pins { lindex $entry 0 }]] {
    set inst [$block findInst $inst_name]
    set pins [lmap entry $::macro_clock_pins {
        if {[lindex $entry 0] ne $inst_name} continue
        $inst findITerm [lindex $entry 1]
    }]
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set macro_box [$inst getBBox]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set leaf_x [expr {$pin_x + $side * ($::pin_access_gap + 1.0)}]
    lassign [nearest_leaf $leaves $leaf_x $pin_y] twin_net twin
    set name [string map {. _} $inst_name]_clock_leaf
    set net [add_leaf $twin $name $leaf_x $pin_y $macro_leaf_master]
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend macro_leaves $name
}
puts "clock tree: [llength $::macro_clock_pins] register file clock pins on [llength $macro_leaves] leaves of their own"

# Spare leaves for the ECO
# The ECO moves the cam2 and cam3 port flops into the band that macros.tcl
# keeps free along the north edge west of the notch, where they must join
# leaves of the frozen tree. A row of BUFx12f leaves stands just south of
# the band, each on the parent net of its nearest leaf. Each takes over the
# register clock pins nearest to it, so that it is loaded in the base too,
# and keeps room for 40 moved flops, well under the 64 loads of a standing
# leaf. The number of spares follows from the flops that the ECO will move.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2.0 / $dbu}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / double($dbu)}]
    }
}

# The band's lower edge
set band_bottom $core_top
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] >= [$core yMax] && [$box xMin] <= [$core xMin] && [$box xMax] / double($dbu) <= $notch_x} {
        set band_bottom [expr {min($band_bottom, [$box yMin] / double($dbu))}]
    }
}
if {$band_bottom >= $core_top} {
    error "clock tree: no placement band along the north edge for the ECO"
}

# Flops that the ECO moves: those behind the cam2 and cam3 ports, through
# buffers and inverters
source [file join [file dirname [info script]] port_flops.tcl]
set found [port_flops {^cam[23]_}]
set eco_flops [lsort -unique [concat [dict get $found capture] [dict get $found launch]]]

set spare_room 40
set spare_sinks 12
set spare_count [expr {int(ceil([llength $eco_flops] / double($spare_room)))}]
set spare_pitch [expr {($notch_x - $core_left) / $spare_count}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spare_y [expr {$band_bottom - 2 * $row_height}]
set spare_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Register clock pins south of the band, nearest first for each spare. Spare
# flops stay on their leaves, so that the ECO's leaves keep their room.
set edge_sinks {}
foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![register_pin $iterm]} {
            continue
        }
        if {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [location [$iterm getInst]] sink_x sink_y
        if {$sink_y > $spare_y - 3 * $spare_pitch && $sink_x < $notch_x} {
            lappend edge_sinks [list $iterm $sink_x $sink_y]
        }
    }
}

# A spare takes at most half of the register pins of any one leaf. Taking
# the nearest pins alone emptied a leaf next to the band and left others
# with 4 of their 52 sinks.
set allowance [dict create]
foreach leaf $leaves {
    set registers 0
    foreach iterm [[lindex $leaf 0] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [register_pin $iterm]} {
            incr registers
        }
    }
    dict set allowance [[lindex $leaf 0] getName] [expr {$registers / 2}]
}

set spares {}
for {set index 0} {$index < $spare_count} {incr index} {
    set x [expr {$core_left + ($index + 0.5) * $spare_pitch}]
    lassign [nearest_leaf $leaves $x $spare_y] twin_net twin
    set name clock_spare_leaf_$index
    set spare_net [add_leaf $twin $name $x $spare_y $spare_master]

    set ranked [lsort -real -index 0 [lmap sink $edge_sinks {
        lassign $sink iterm sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $spare_y)}] $sink
    }]]
    set taken 0
    foreach entry $ranked {
        if {$taken == $spare_sinks} {
            break
        }
        set sink [lindex $entry 1]
        set iterm [lindex $sink 0]
        set leaf_name [[$iterm getNet] getName]
        if {[dict get $allowance $leaf_name] == 0} {
            continue
        }
        dict incr allowance $leaf_name -1
        $iterm disconnect
        $iterm connect $spare_net
        set edge_sinks [lsearch -all -inline -not -exact $edge_sinks $sink]
        incr taken
    }
    if {$taken < $spare_sinks} {
        error "clock tree: $name found only $taken register clock pins to take over"
    }
    lappend spares $name
}

# Drivers of the added leaves, a setting of the level (MARB_ADDED_LEAF_DRIVERS)
# The register file and spare leaves above hang on the parent nets of
# standing leaves, which the tree builder sized for its own loads. With them,
# one such net of marb_1g went from 17 to 29 loads across 55 um, its buffer
# took 50 ps with a 108 ps edge, and every leaf on it came late: the latest
# register file clock pin and the spare leaves that the ECO loads. The level
# may name kinds of added leaf, spare or register_file: the added leaves of
# those kinds on each parent net then get a driver of their own, which takes
# them off the parent net, so that the standing leaves keep the load that the
# tree was built for and the ECO's load on a spare leaf no longer reaches
# them. Each driver is judged on the propagated tree, timed again on
# estimated wires: it hangs on the parent net or on the net above it, as
# one of the tree's buffers, and takes the place and master whose mean sink
# arrival at SS lies nearest to the median arrival of the register clock
# pins, or for spare leaves MARB_SPARE_LEAF_ADVANCE ps ahead of it, since
# the ECO's moved flops load them later.
set added_drivers {}
set driven_kinds [expr {[info exists ::env(MARB_ADDED_LEAF_DRIVERS)] ? $::env(MARB_ADDED_LEAF_DRIVERS) : ""}]
foreach kind $driven_kinds {
    if {$kind ni {spare register_file}} {
        error "clock tree: MARB_ADDED_LEAF_DRIVERS names $kind, where spare and register_file are known"
    }
}

# Clock pins behind a set of leaf buffers
proc leaf_sinks {leaves} {
    set pins {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

if {[llength $driven_kinds] > 0} {
    set groups [dict create]
    set kind_of [dict create]
    if {"register_file" in $driven_kinds} {
        foreach name $macro_leaves {
            dict set kind_of $name register_file
        }
    }
    if {"spare" in $driven_kinds} {
        foreach name $spares {
            dict set kind_of $name spare
        }
    }
    # Each kind is grouped apart, by parent net
    dict for {name kind} $kind_of {
        set inst [$block findInst $name]
        dict lappend groups [list $kind [[[$inst findITerm A] getNet] getName]] $inst
    }
    set advance [expr {[info exists ::env(MARB_SPARE_LEAF_ADVANCE)] ? $::env(MARB_SPARE_LEAF_ADVANCE) : 0.0}]
    set candidates {}
    foreach master_name {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
        lappend candidates [[ord::get_db] findMaster $master_name]
    }
    set new_drivers {}
    set index 0
    foreach key [lsort [dict keys $groups]] {
        lassign $key kind parent_name
        set members [dict get $groups $key]
        set parent [$block findNet $parent_name]
        set driver ""
        foreach iterm [$parent getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "clock tree: the parent net $parent_name of an added leaf has no buffer driving it"
        }
        set x 0.0
        set y 0.0
        foreach member $members {
            lassign [location $member] member_x member_y
            set x [expr {$x + $member_x / [llength $members]}]
            set y [expr {$y + $member_y / [llength $members]}]
        }
        set name clock_added_leaf_driver_$index
        set net [add_leaf $driver $name $x $y]
        foreach member $members {
            set pin [$member findITerm A]
            $pin disconnect
            $pin connect $net
        }
        lappend new_drivers [list $name $kind $parent $members]
        lappend added_drivers $name
        incr index
    }

    # The propagated tree on estimated wires
    set ::clock_tree_built 1
    read_sdc $::env(MARB_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    puts [format "clock tree: register clock pins at %.1f to %.1f ps at SS on estimated wires, median %.1f ps" \
        [lindex $arrivals 0] [lindex $arrivals end] $median]

    foreach entry $new_drivers {
        lassign $entry name kind parent members
        set inst [$block findInst $name]
        set target [expr {$kind eq "spare" ? $median - $advance : $median}]
        set above [[$inst findITerm A] getNet]
        set sinks [leaf_sinks $members]
        set best ""
        foreach net [list $parent $above] {
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect $net
            foreach master $candidates {
                $inst swapMaster $master
                estimate_parasitics -placement
                set mean [mean_arrival $sinks]
                if {$best eq "" || abs($mean - $target) < $best_error} {
                    set best [list $net $master $mean]
                    set best_error [expr {abs($mean - $target)}]
                }
            }
        }
        lassign $best net master mean
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
        $inst swapMaster $master
        puts [format "clock tree: %s drives %d %s leaves taken off %s, on %s as %s, sinks at %.1f ps against %.1f ps" \
            $name [llength $members] $kind [$parent getName] [$net getName] [$master getName] $mean $target]
    }
    estimate_parasitics -placement
}
global_connect
set_dont_touch [get_cells [concat $spares $macro_leaves $added_drivers]]
puts [format "clock tree: %d spare leaves at %.2f um pitch south of the ECO band, %d register clock pins each, room for %d of the %d flops that the ECO moves" \
    $spare_count $spare_pitch $spare_sinks [expr {$spare_count * $spare_room}] [llength $eco_flops]]

# Leaves that the ECO empties most
# A leaf that loses its port flops in the ECO drives the rest of its sinks
# earlier and with a sharper edge, which takes hold slack from the paths
# that they launch (7 ps at FF from a leaf that went from 55 sinks to 10).
# Such leaves get the strongest clock buffer, whose delay and slew change
# about half as much with the load.
set few_moved 8
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set moved_sinks [dict create]
foreach name $eco_flops {
    dict incr moved_sinks [[[[$block findInst $name] findITerm CLK] getNet] getName]
}
set strengthened 0
foreach leaf $leaves {
    lassign $leaf net driver
    if {[dict exists $moved_sinks [$net getName]] && [dict get $moved_sinks [$net getName]] > $few_moved
            && [$driver getMaster] ne $strong_master} {
        $driver swapMaster $strong_master
        incr strengthened
    }
}
puts "clock tree: $strengthened leaves that lose more than $few_moved port flops in the ECO take [$strong_master getName]"

# Every clock buffer keeps sinks
proc empty_clock_buffers {port} {
    set empty {}
    set frontier [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[string match ICG* $master]} {
                    lappend next [[$inst findITerm GCLK] getNet]
                    continue
                }
                if {![string match BUF* $master]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
                    lappend empty [$inst getName]
                } else {
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $empty
}
set empty [concat [empty_clock_buffers clk] [empty_clock_buffers ring_clk]]
if {[llength $empty] > 0} {
    error "clock tree: [llength $empty] clock buffers drive no sinks: $empty"
}

# Scan chains along the leaves
source [file join [file dirname [info script]] scan_restitch.tcl]

# Timing after the tree
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
estimate_parasitics -placement
report_clock_skew -clocks clk
report_clock_skew -clocks ring_clk
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -clocks clk
report_worst_slack -max
report_worst_slack -min

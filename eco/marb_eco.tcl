# ECO of marb: camera ports 2 and 3 to the north edge west of the notch
# Runs on the routed base database and writes the ECO's own. Every object is
# found by name, pin or position, never by a count of the base.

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
set_dont_use $::env(MARB_DONT_USE)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source [file join [file dirname [info script]] .. flow path_kind_list.tcl]

# The clock window at SS on the current parasitics: the earliest and latest
# register clock pins of clk, clock gates aside, and each spare leaf of the
# base with its register loads, its edge and its latest sink
proc report_clock_window {label} {
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "eco: %s clock window at SS: %.1f to %.1f ps, skew %.1f ps, earliest %s, latest %s" \
        $label $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_spare_leaf* [$inst getName]]} {
            continue
        }
        set loads 0
        set last 0.0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr loads
                set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
                set last [expr {max($last, $arrival)}]
            }
        }
        set output [get_pins [$inst getName]/Y]
        puts [format "eco: %s spare leaf %s: %d loads, input %.1f ps, edge %.1f ps, latest sink %.1f ps" \
            $label [$inst getName] $loads [get_property [get_pins [$inst getName]/A] arrival_max_rise] \
            [get_property $output slew_max_rise] $last]
    }
}

proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "eco: %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}

# Instances that carry logic: fill, decap and taps aside
proc logic_cell {inst} {
    return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Places and masters of the logic cells
proc snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[logic_cell $inst]} {
            dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
    }
    return $places
}

# Base figures
# The SDC is read on extracted wires, as sign-off reads it, since the port
# budgets count from the mean clock arrival, which the wires move.
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
report_slack base
set base_places [snapshot]
set base_cells [dict size $base_places]
puts "eco: $base_cells logic cells in the base"

# Spare cells
# The repairs legalize the buffers they add by shifting placed neighbours,
# which can move a spare by a site, so the spares stay locked until the end.
set spare_cells {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend spare_cells $inst
    }
}
puts "eco: [llength $spare_cells] spare cells locked"

# Outline
# The notch corner is the one vertex of the L inside the bounding box.
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [microns [$die yMax]]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [microns $x]
    }
}
set core_notch_x [expr {$notch_x - ($die_top - $core_top)}]

# Fill and the band along the north edge
# The base keeps a placement blockage along the north edge west of the
# notch for the moved cells. It is lifted here.
remove_fillers
set band_bottom ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] >= [$core yMax] && [$box xMin] <= [$core xMin] && [microns [$box xMax]] <= $notch_x} {
        set band_bottom [microns [$box yMin]]
        puts [format "eco: placement band lifted, %.2f um deep" [expr {$core_top - $band_bottom}]]
        odb::dbBlockage_destroy $blockage
    }
}
if {$band_bottom eq ""} {
    error "eco: the base keeps no placement band along the north edge"
}
global_route -start_incremental

# Ports, boundary flops and the buffers between them
# An input is followed through buffers and inverters to the flops it feeds,
# an output back to the flop that drives it. A gate on the way (the AND of
# ready or valid with the reset) stays where it is.
proc single_input {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The ports in the base's order along the west edge, from south to north
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^cam[23]_} [$bterm getName]]} {
        lappend ports [list [[$bterm getBBox] yMin] [$bterm getName]]
    }
}
set ports [lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }]
proc plain_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set port_cells [dict create]
set flops {}
set stale {}
foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set cells {}
    if {[$bterm getIoType] eq "INPUT"} {
        set frontier [list $net]
        set depth 0
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm getIoType] ne "INPUT" || ![logic_cell $inst]} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential]} {
                        lappend cells $inst
                        lappend flops $inst
                    } elseif {[single_input $inst]} {
                        if {$depth > 0 && [plain_buffer $inst]} {
                            lappend stale $inst
                        } else {
                            lappend cells $inst
                        }
                        lappend next [[$inst findITerm Y] getNet]
                    }
                }
            }
            set frontier $next
            incr depth
        }
    } else {
        set depth 0
        while {[set inst [driver_of $net]] ne ""} {
            if {[[$inst getMaster] isSequential]} {
                lappend cells $inst
                lappend flops $inst
                break
            }
            if {![single_input $inst]} {
                break
            }
            if {$depth > 0 && [plain_buffer $inst]} {
                lappend stale $inst
            } else {
                lappend cells $inst
            }
            set net [[$inst findITerm A] getNet]
            incr depth
        }
    }
    dict set port_cells $port [lsort -unique $cells]
}
set flops [lsort -unique $flops]
set stale [lsort -unique $stale]
set moved [lsort -unique [concat {*}[dict values $port_cells]]]
puts "eco: [llength $ports] ports, [llength $flops] boundary flops, [expr {[llength $moved] - [llength $flops]}] port buffers and inverters to move, [llength $stale] buffers between them to remove"

# Clock arrivals of the base
# The latency of every register leaf, late and at SS, as the base has it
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
                lappend leaves [list $net $driver $registers]
            }
        }
        set frontier $next
    }
    return $leaves
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set leaves [clock_leaves clk]
set leaf_latency [dict create]
foreach leaf $leaves {
    lassign $leaf net driver registers
    dict set leaf_latency [$net getName] [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
}

# Pins
# The ports keep their base order, south to north becoming west to east,
# along the north edge between the corner gaps. Pins alternate
# between M5 and M7 on free tracks, clear of the straps' ends.
set corner_gap 2.0
set pin_length 0.096
set strap_clearance 0.2
set edge_from [expr {0.0 + $corner_gap}]
set edge_to [expr {$notch_x - $corner_gap}]

proc free_tracks {layer_name from to top clearance} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count pitch
    set half [expr {[microns [$layer getWidth]] / 2}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
                    && [microns [$box yMax]] > $top - 2.0} {
                    lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
                }
            }
        }
    }
    set tracks {}
    for {set index 0} {$index < $count} {incr index} {
        set x [microns [expr {$origin + $index * $pitch}]]
        if {$x < $from || $x > $to} {
            continue
        }
        set clear 1
        foreach strap $straps {
            lassign $strap low high
            if {$x + $half + $clearance > $low && $x - $half - $clearance < $high} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $x
        }
    }
    return $tracks
}

# The free track nearest to x and east of the last pin, taken from the list
proc take_nearest {tracks_name x after} {
    upvar $tracks_name tracks
    set best -1
    set index 0
    foreach track $tracks {
        if {$track > $after && ($best < 0 || abs($track - $x) < abs([lindex $tracks $best] - $x))} {
            set best $index
        }
        incr index
    }
    if {$best < 0} {
        error "eco: no free track left near $x"
    }
    set track [lindex $tracks $best]
    set tracks [lreplace $tracks $best $best]
    return $track
}

set layers {M5 M7}
set free [dict create]
foreach layer $layers {
    dict set free $layer [free_tracks $layer $edge_from $edge_to $die_top $strap_clearance]
}
set step [expr {($edge_to - $edge_from) / [llength $ports]}]
set pin_x [dict create]
set last_x 0.0
set index 0
foreach port $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set tracks [dict get $free $layer]
    set x [take_nearest tracks [expr {$edge_from + ($index + 0.5) * $step}] $last_x]
    set last_x $x
    dict set free $layer $tracks
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $port -layer $layer -location [list $x [expr {$die_top - $pin_length / 2}]] \
        -pin_size [list $width $pin_length]
    dict set pin_x $port $x
    incr index
}
puts [format "eco: %d pins on the north edge from x = %.2f to %.2f um on M5 and M7" \
    [llength $ports] $edge_from $edge_to]

# Buffers of the west edge
# Repair put buffers between each port buffer and its flop for the wires to
# the west edge and for hold over them. They are taken out, and the repair
# below sizes the short paths at the north edge afresh.
if {[llength $stale] > 0} {
    remove_buffers {*}[lmap inst $stale { $inst getName }]
}

# Cells to the pins
# The band's rows are filled evenly, with each port's cells in turn from
# west to east and spaced out to the band's length, so that every cell lands
# near its pin. The placer then legalizes them around the taps with every
# other cell locked.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set band_rows [expr {int(($core_top - $band_bottom) / $row_height + 1e-6)}]
set cursors [lrepeat $band_rows $core_left]
set moved_width 0.0
foreach inst $moved {
    set moved_width [expr {$moved_width + [microns [[$inst getMaster] getWidth]]}]
}
set spread [expr {($core_notch_x - $core_left) * $band_rows / $moved_width}]
foreach port $ports {
    foreach inst [dict get $port_cells $port] {
        set row 0
        for {set index 1} {$index < $band_rows} {incr index} {
            if {[lindex $cursors $index] < [lindex $cursors $row]} {
                set row $index
            }
        }
        set x [expr {ceil([lindex $cursors $row] / $site_width - 1e-6) * $site_width}]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_top - ($row + 1) * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        lset cursors $row [expr {$x + $spread * [microns [[$inst getMaster] getWidth]]}]
    }
}
puts [format "eco: cells spread over %d rows of the band at a density of %.2f" $band_rows [expr {1.0 / $spread}]]

proc lock_others {changed} {
    set keep [dict create]
    foreach inst $changed {
        dict set keep [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set locked [lock_others $moved]
detailed_placement
unlock $locked

# Clock
# Each moved flop joins a spare leaf of the base with room. The moved input
# flops sit next to their pins and have lost the wire delay that held them,
# so they go first and take the nearest spare with every picosecond that it
# comes later than the earliest spare counted as 2 um. The output flops then
# take the nearest spare with room. A leaf has room while it drives fewer
# register pins than the fullest leaf of the base, and never more than 54,
# since a spare leaf spreads its sinks along the band: with 64 its clock edge
# reached 63 ps at SS, over the 60 ps that sign-off allows at TT, and with 54
# it stays near 53 ps. Should no spare have room, any leaf may serve.
set leaf_limit [expr {min(54, [tcl::mathfunc::max {*}[lmap leaf $leaves { lindex $leaf 2 }]])}]
set loads [dict create]
set leaf_places [dict create]
set spares {}
foreach leaf $leaves {
    lassign $leaf net driver registers
    dict set loads [$net getName] $registers
    dict set leaf_places [$net getName] [center $driver]
    if {[string match clock_spare_leaf* [$driver getName]]} {
        lappend spares [$net getName]
    }
}
if {[llength $spares] == 0} {
    error "eco: the base keeps no spare clock leaves"
}
set earliest [tcl::mathfunc::min {*}[lmap name $spares { dict get $leaf_latency $name }]]

proc best_leaf {candidates flop weight} {
    upvar loads loads leaf_places leaf_places leaf_latency leaf_latency
    upvar leaf_limit leaf_limit earliest earliest
    lassign [center $flop] x y
    set best ""
    foreach name $candidates {
        if {[dict get $loads $name] >= $leaf_limit} {
            continue
        }
        lassign [dict get $leaf_places $name] leaf_x leaf_y
        set late [expr {max(0.0, [dict get $leaf_latency $name] - $earliest)}]
        set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y) + $weight * $late}]
        if {$best eq "" || $cost < $best_cost} {
            set best $name
            set best_cost $cost
        }
    }
    return $best
}

proc west_to_east {insts} {
    return [lsort -command {apply {{a b} {
        expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
    }}} $insts]
}

set input_flops {}
foreach port $ports {
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
        foreach inst [dict get $port_cells $port] {
            if {[[$inst getMaster] isSequential]} {
                lappend input_flops $inst
            }
        }
    }
}
set input_flops [lsort -unique $input_flops]
set output_flops [lmap flop $flops { expr {$flop in $input_flops ? [continue] : $flop} }]

# A leaf of the base whose every register moves keeps the moved flop
# nearest to it, so that the frozen tree keeps all its branches.
set moving [dict create]
foreach flop $flops {
    dict lappend moving [[[$flop findITerm CLK] getNet] getName] $flop
}
set kept {}
dict for {name group} $moving {
    if {[llength $group] < [dict get $loads $name]} {
        continue
    }
    lassign [dict get $leaf_places $name] leaf_x leaf_y
    set nearest [lindex [lsort -real -index 0 [lmap flop $group {
        lassign [center $flop] x y
        list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $flop
    }]] 0 1]
    lappend kept $nearest
}
set input_flops [lmap flop $input_flops { expr {$flop in $kept ? [continue] : $flop} }]
set output_flops [lmap flop $output_flops { expr {$flop in $kept ? [continue] : $flop} }]

set rewired_nets [dict create]
set elsewhere 0
foreach {group weight} [list [west_to_east $input_flops] 2.0 [west_to_east $output_flops] 0.0] {
    foreach flop $group {
        set best [best_leaf $spares $flop $weight]
        if {$best eq ""} {
            set best [best_leaf [dict keys $loads] $flop $weight]
            incr elsewhere
        }
        if {$best eq ""} {
            error "eco: no clock leaf has room for [$flop getName]"
        }
        set clock_pin [$flop findITerm CLK]
        set old [$clock_pin getNet]
        dict incr loads [$old getName] -1
        dict set rewired_nets [$old getName] 1
        $clock_pin disconnect
        $clock_pin connect [$block findNet $best]
        dict incr loads $best
        dict set rewired_nets $best 1
    }
}
set used [lsearch -all -inline -glob [dict keys $rewired_nets] clock_spare*]
puts "eco: [expr {[llength $flops] - [llength $kept]}] flops on [llength $used] of [llength $spares] spare leaves and $elsewhere on other leaves, [llength $kept] kept on base leaves that would be left empty, leaves of up to $leaf_limit register pins"
puts "eco: spare leaf loads [lmap name $spares { dict get $loads $name }]"

# Scan enable
# The moved flops' SE pins hang on leaves of the scan enable tree far from
# the band. They get leaves of their own, as the base builds them: runs of
# at most 24 pins along x in tiles of 10 um, each buffer a copy of the
# nearest standing leaf and on that leaf's parent net. The tree is kept
# from repair, so its nets are opened for the change and closed after.
set enable_leaves {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || $inst in $flops} {
        continue
    }
    set driver [driver_of [$pin getNet]]
    if {$driver ne ""} {
        lappend enable_leaves $driver
    }
}
set enable_leaves [lsort -unique $enable_leaves]
set old_enable_drivers {}
foreach flop $flops {
    set driver [driver_of [[$flop findITerm SE] getNet]]
    if {$driver ne ""} {
        lappend old_enable_drivers $driver
    }
}
set tiles [dict create]
foreach flop $flops {
    lassign [center $flop] x y
    dict lappend tiles [list [expr {int($x / 10.0)}] [expr {int($y / 10.0)}]] [list $flop $x $y]
}
set enable_index 0
foreach key [lsort [dict keys $tiles]] {
    set members [lsort -real -index 1 [dict get $tiles $key]]
    for {set first 0} {$first < [llength $members]} {incr first 24} {
        set group [lrange $members $first [expr {$first + 23}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
        set twin ""
        foreach leaf $enable_leaves {
            lassign [center $leaf] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$twin eq "" || $distance < $twin_distance} {
                set twin $leaf
                set twin_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block [$twin getMaster] eco_scan_enable_buffer_$enable_index]
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set parent [[$twin findITerm A] getNet]
        set net [odb::dbNet_create $block eco_scan_enable_net_$enable_index]
        set changed [list $parent $net]
        foreach member $group {
            lappend changed [[[lindex $member 0] findITerm SE] getNet]
        }
        foreach each $changed {
            $each setDoNotTouch 0
        }
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach member $group {
            set pin [[lindex $member 0] findITerm SE]
            $pin disconnect
            $pin connect $net
        }
        foreach each $changed {
            $each setDoNotTouch 1
            dict set rewired_nets [$each getName] 1
        }
        $buffer setDoNotTouch 1
        incr enable_index
    }
}
puts "eco: $enable_index scan enable leaves for the moved flops"

# Enable buffers of the base that drove only moved flops now drive nothing.
# They are taken out, and so is any buffer above them that this leaves
# without a load, and the net above each is routed again.
proc unloaded {net} {
    return [expr {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0}]
}
set removed_enable 0
set candidates [lsort -unique $old_enable_drivers]
while {[llength $candidates] > 0} {
    set next {}
    foreach buffer $candidates {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && ![unloaded $output]} {
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        foreach net [list $parent $output] {
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} {
            dict unset rewired_nets [$output getName]
            odb::dbNet_destroy $output
        }
        incr removed_enable
        if {$parent ne "NULL"} {
            $parent setDoNotTouch 1
            dict set rewired_nets [$parent getName] 1
            set driver [driver_of $parent]
            if {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                lappend next $driver
            }
        }
    }
    set candidates [lsort -unique $next]
}
puts "eco: $removed_enable scan enable buffers of the base left without loads removed"

# Legal placement and routing of what changed
# Cells that are new, moved or resized since the snapshot are legalized with
# every other cell locked, and the wires of their nets, and of the nets
# named, are taken up and routed again.
proc route_changes {before nets} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        if {![logic_cell $inst]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $before $name]
            || [lrange [dict get $before $name] 0 1] ne [$inst getLocation]
            || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set locked [lock_others $changed]
    detailed_placement
    unlock $locked
    check_placement

    set touched [dict create]
    foreach name $nets {
        dict set touched $name 1
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [llength $changed] cells placed, wires of [dict size $touched] nets taken up for routing"
    global_route -end_incremental
    detailed_route -output_drc $::env(MARB_DRC_REPORT) -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64 -verbose 1
}

# Hold repair takes only the slowest delay cell (HB4xp67), which the layout
# otherwise leaves out. The moved flops now sit next to their pins, so the
# input paths lose the wire delay that held them in the base, and one or two
# delay cells mend such a path where the plain buffers took five.
proc repair_hold {} {
    set buffers [get_lib_cells {*/BUF* */HB1* */HB2* */HB3*}]
    set delay_cells [get_lib_cells */HB4*]
    set_dont_use $buffers
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 5
    set_dont_use $delay_cells
    unset_dont_use $buffers
    set_dont_use $::env(MARB_DONT_USE)
}

# Repair
# Slew, capacitance and hold at both corners, on parasitics of the global
# routes. Setup is left to the repair on the routed nets below, since the
# global routes of the long nets to the north edge misjudge it either way
# and a repair here resized over 2,000 cells.
estimate_parasitics -global_routing
report_slack moved
path_kind_report "eco: moved " [path_kinds]
report_clock_window moved

# The scan enable and the scan links of the moved flops now run far, and
# their nets are constant or untimed in the functional mode. The case
# analysis is lifted while repair_design buffers them, with a margin for
# what the detailed routes add.
# The input flops drive the long nets from the band to the camera logic,
# so they take SDFHx3, which drives them harder and loads the clock no more
# than SDFHx1, and spares buffers on those nets.
foreach flop $input_flops {
    if {[regexp {^SDFHx\d(_ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> flavour]} {
        replace_cell [$flop getName] SDFHx3$flavour
    }
}

set test_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $test_controls
repair_hold
report_slack repaired

set nets [dict keys $rewired_nets]
foreach port $ports {
    lappend nets [[[$block findBTerm $port] getNet] getName]
}
route_changes $base_places $nets

# Repair on the routed nets
# Slew and capacitance, setup, and hold where they miss, on extracted
# parasitics, since the detailed routes of the long nets to the north edge
# come out slower than their global routes. Setup is aimed
# 10 ps beyond the 5 ps that a round must leave, since routing takes some
# of it back. Each round routes only its own changes, and up to three
# rounds are run.
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    report_slack "routed $round"
    set setup_miss 0
    set hold_miss 0
    set limit_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
    foreach corner {slow fast} {
        if {[worst_slack -max -corner $corner] < 5.0} {
            set setup_miss 1
        }
        if {[worst_slack -min -corner $corner] < 0} {
            set hold_miss 1
        }
    }
    if {!$setup_miss && !$hold_miss && !$limit_miss} {
        break
    }
    set before [snapshot]
    global_route -start_incremental
    if {$limit_miss} {
        unset_case_analysis $test_controls
        repair_design -slew_margin 20 -cap_margin 20
        set_case_analysis 0 $test_controls
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin 15 -repair_tns 100
    }
    if {$hold_miss} {
        repair_hold
    }
    route_changes $before {}
}

# Fill and supplies
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [$master getName]
        }
    }
}
filler_placement $fill
global_connect
check_placement
foreach inst $spare_cells {
    $inst setPlacementStatus PLACED
}

# Figures
set added 0
set moved_cells 0
set resized 0
set eco_cells 0
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} {
        continue
    }
    incr eco_cells
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
        incr added
        continue
    }
    lassign [dict get $base_places $name] x y master
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved_cells
    } elseif {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set changed_share [expr {100.0 * ($added + $moved_cells) / $base_cells}]
puts [format "eco: %d cells added, %d moved, %d resized in place, %d removed: %.2f%% of %d base cells added or moved" \
    $added $moved_cells $resized [expr {$base_cells + $added - $eco_cells}] $changed_share $base_cells]

extract_parasitics -for_timing -ext_model_file $rules
report_slack final
path_kind_report "eco: final " [path_kinds]
report_clock_window final
report_clock_skew -clocks clk
puts "eco: [expr {[clock seconds] - $start_time}] s"

write_db $::env(MARB_ECO_ODB)
write_def $::env(MARB_ECO_DEF)
write_verilog -remove_cells {TAPCELL*} $::env(MARB_ECO_VERILOG)

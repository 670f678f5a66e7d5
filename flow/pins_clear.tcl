# Pins beside the straps
# The grid's straps run to within 0.2 um of the notch edges, so a pin on a
# track at a strap's end is shut in and the router finds no way into it.
# Each such pin moves along its edge to the nearest track that is clear of
# every strap and of the other pins on its layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.2 * $dbu)}]

# Strap boxes by layer
set straps [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            dict lappend straps [[$box getTechLayer] getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc clashes {boxes x1 y1 x2 y2 gap} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 + $gap && $bx1 < $x2 + $gap && $y1 < $by2 + $gap && $by1 < $y2 + $gap} {
            return 1
        }
    }
    return 0
}

# Signal pin boxes by layer
set pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] \
                [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set moved 0
dict for {layer_name entries} $pins {
    if {![dict exists $straps $layer_name]} {
        continue
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set layer_straps [dict get $straps $layer_name]
    set taken [lmap entry $entries { lrange $entry 1 4 }]
    foreach entry $entries {
        lassign $entry name x1 y1 x2 y2
        if {![clashes $layer_straps $x1 $y1 $x2 $y2 $clearance]} {
            continue
        }
        set others [lsearch -all -inline -not -exact $taken [list $x1 $y1 $x2 $y2]]
        set placed 0
        for {set step 1} {$step < 40 && !$placed} {incr step} {
            foreach sign {1 -1} {
                set shift [expr {$sign * $step * $pitch}]
                if {$horizontal} {
                    set box [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
                } else {
                    set box [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
                }
                if {[clashes $layer_straps {*}$box $clearance] || [clashes $others {*}$box $pitch]} {
                    continue
                }
                lassign $box nx1 ny1 nx2 ny2
                place_pin -pin_name $name -layer $layer_name \
                    -location [list [expr {($nx1 + $nx2) / 2.0 / $dbu}] [expr {($ny1 + $ny2) / 2.0 / $dbu}]] \
                    -pin_size [list [expr {($nx2 - $nx1) / double($dbu)}] [expr {($ny2 - $ny1) / double($dbu)}]]
                set taken [concat $others [list $box]]
                set placed 1
                incr moved
                break
            }
        }
        if {!$placed} {
            error "pins: no clear track near $name on $layer_name"
        }
    }
}
puts "pins: $moved pins moved off the tracks at strap ends"

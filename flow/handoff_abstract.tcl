# LEF abstract and netlist of a routed level
read_db $::env(MARB_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$tech getDbUnitsPerMicron]
puts "Database: $design, [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [$block getBTerms]] pins"

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc lef_rect {x0 y0 x1 y1} {
    return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# Outline as rectangles
# The die is a polygon (the L), cut here into horizontal slabs. Each slab
# spans the x ranges that lie inside the outline between two vertex heights.
# The polygon's corners come as a list of coordinate pairs in the router and
# as a vector object in openroad.
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
if {[llength $corners] == 1 && [info commands [lindex $corners 0]] ne ""} {
    for {set i 0} {$i < [$corners size]} {incr i} {
        set point [$corners get $i]
        lappend outline [list [$point getX] [$point getY]]
    }
} else {
    set outline [lmap point $corners { lrange $point 0 1 }]
}
set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set slabs {}
for {set i 0} {$i < [llength $heights] - 1} {incr i} {
    set y0 [lindex $heights $i]
    set y1 [lindex $heights $i+1]
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    set count [llength $outline]
    for {set j 0} {$j < $count} {incr j} {
        lassign [lindex $outline $j] ax ay
        lassign [lindex $outline [expr {($j + 1) % $count}]] bx by
        if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
            lappend crossings $ax
        }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
        lappend slabs [list $x0 $y0 $x1 $y1]
    }
}
set width [expr {[[$block getDieArea] xMax] - [[$block getDieArea] xMin]}]
set height [expr {[[$block getDieArea] yMax] - [[$block getDieArea] yMin]}]
puts "Outline: [llength $outline] corners, [llength $slabs] slabs, bounding box [um $width] x [um $height] um"

# Pins
# Signal pins sit on the outline's edges. Each pin shape is given the slab
# and side that it touches, so that the obstruction can leave room for it.
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        error "abstract: pin [$bterm getName] has no shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [list $bterm $shapes]
    } else {
        lappend signal_pins [list $bterm $shapes]
    }
}

array set holes {}
foreach entry $signal_pins {
    lassign $entry bterm shapes
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set side ""
        for {set index 0} {$index < [llength $slabs]} {incr index} {
            lassign [lindex $slabs $index] sx0 sy0 sx1 sy1
            if {$x0 < $sx0 || $x1 > $sx1 || $y0 < $sy0 || $y1 > $sy1} {
                continue
            }
            if {$x0 == $sx0} {
                set side west
                set hole [list $y0 $y1 [expr {$x1 - $x0}]]
            } elseif {$x1 == $sx1} {
                set side east
                set hole [list $y0 $y1 [expr {$x1 - $x0}]]
            } elseif {$y0 == $sy0} {
                set side south
                set hole [list $x0 $x1 [expr {$y1 - $y0}]]
            } elseif {$y1 == $sy1} {
                set side north
                set hole [list $x0 $x1 [expr {$y1 - $y0}]]
            }
            break
        }
        if {$side eq ""} {
            error "abstract: pin [$bterm getName] on $layer lies off the outline's edges"
        }
        lappend holes($layer,$index,$side) $hole
    }
}

# Obstructions
# Every metal layer that the block uses below the supply pins is blocked over
# the L and never over the notch. M8 carries the grid's mesh, so it is blocked
# too. Each signal pin keeps a cut-out of one spacing around it, to the depth
# of the pin plus that spacing, so the top reaches it without a rule fault
# against the obstruction.
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7 M8}

proc free_spans {start end spans} {
    set free {}
    set cursor $start
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $cursor} {
            lappend free [list $cursor $low]
        }
        set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $end} {
        lappend free [list $cursor $end]
    }
    return $free
}

set obstructions {}
foreach layer $obstruction_layers {
    set spacing [[$tech findLayer $layer] getSpacing]
    set rects {}
    for {set index 0} {$index < [llength $slabs]} {incr index} {
        lassign [lindex $slabs $index] x0 y0 x1 y1
        foreach side {west east south north} {
            set depth($side) 0
            set spans($side) {}
            if {![info exists holes($layer,$index,$side)]} {
                continue
            }
            foreach hole $holes($layer,$index,$side) {
                lassign $hole low high pin_depth
                set depth($side) [expr {max($depth($side), $pin_depth + $spacing)}]
                lappend spans($side) [list [expr {$low - $spacing}] [expr {$high + $spacing}]]
            }
        }
        set inner_x0 [expr {$x0 + $depth(west)}]
        set inner_x1 [expr {$x1 - $depth(east)}]
        set inner_y0 [expr {$y0 + $depth(south)}]
        set inner_y1 [expr {$y1 - $depth(north)}]
        lappend rects [list $inner_x0 $inner_y0 $inner_x1 $inner_y1]

        # Strips along the pin edges, west and east at full height
        foreach {side strip_x0 strip_x1} [list west $x0 $inner_x0 east $inner_x1 $x1] {
            if {$depth($side) == 0} {
                continue
            }
            foreach span [free_spans $y0 $y1 $spans($side)] {
                lassign $span low high
                lappend rects [list $strip_x0 [expr {max($low, $y0)}] $strip_x1 [expr {min($high, $y1)}]]
            }
        }
        foreach {side strip_y0 strip_y1} [list south $y0 $inner_y0 north $inner_y1 $y1] {
            if {$depth($side) == 0} {
                continue
            }
            foreach span [free_spans $inner_x0 $inner_x1 $spans($side)] {
                lassign $span low high
                lappend rects [list [expr {max($low, $inner_x0)}] $strip_y0 [expr {min($high, $inner_x1)}] $strip_y1]
            }
        }
    }
    lappend obstructions $layer [lmap rect $rects {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
        set rect
    }]
}

# Write the LEF
set lef [open $::env(MARB_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
foreach entry [concat $signal_pins $supply_pins] {
    lassign $entry bterm shapes
    set name [$bterm getName]
    set use [$bterm getSigType]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
        puts $lef "      LAYER $layer ;"
        foreach shape $shapes {
            if {[lindex $shape 0] eq $layer} {
                puts $lef "  [lef_rect {*}[lrange $shape 1 4]]"
            }
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}
puts $lef "  OBS"
foreach {layer rects} $obstructions {
    puts $lef "    LAYER $layer ;"
    foreach rect $rects {
        puts $lef [lef_rect {*}$rect]
    }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
foreach {layer rects} $obstructions {
    puts "Obstruction $layer: [llength $rects] rectangles"
}
puts "Pins: [llength $signal_pins] signal, [llength $supply_pins] supply"

# Netlist without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(MARB_VERILOG)

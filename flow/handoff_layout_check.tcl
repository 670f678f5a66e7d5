# Read-back of a level's abstract and routed DEF
# The DEF gives the outline and the pins. The abstract must match its size
# and pins, keep its supply pins on M9, and block M1 to M8 inside the outline
# only, with no obstruction on a signal pin.
read_lef $::env(MARB_TECH_LEF)
foreach lef $::env(MARB_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(MARB_LEF)
read_def $::env(MARB_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set design [$block getName]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL abstract: $message"
    incr failures
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Outline from the DEF
# The polygon's corners come as a vector object in openroad and as a list of
# coordinate pairs in the router.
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
set die [$block getDieArea]
puts "DEF: $design, [llength [$block getInsts]] instances, [llength [$block getNets]] nets,\
    [llength [$block getBTerms]] pins, outline [llength $outline] corners"

# Area of a box inside the outline, summed over the outline's horizontal
# slabs, so a box that reaches into the notch shows as area outside
set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
set slabs {}
for {set i 0} {$i < [llength $heights] - 1} {incr i} {
    set y0 [lindex $heights $i]
    set y1 [lindex $heights $i+1]
    set middle [expr {($y0 + $y1) / 2.0}]
    set crossings {}
    foreach a $outline b [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && $middle > min($ay, $by) && $middle < max($ay, $by)} {
            lappend crossings $ax
        }
    }
    foreach {x0 x1} [lsort -integer $crossings] {
        lappend slabs [list $x0 $y0 $x1 $y1]
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {wide($width) * $height}]
}

proc inside_area {box} {
    global slabs
    set area 0
    foreach slab $slabs {
        incr area [overlap $box $slab]
    }
    return $area
}

proc box_area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

set outline_area 0
foreach slab $slabs {
    incr outline_area [box_area $slab]
}

# Macro size
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "FAIL abstract: no macro $design in $::env(MARB_LEF)"
    exit 1
}
set width [$master getWidth]
set height [$master getHeight]
puts "LEF: macro $design [$master getType], [um $width] x [um $height] um,\
    [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
if {$width != [$die dx] || $height != [$die dy]} {
    fail "size [um $width] x [um $height] um against the die's [um [$die dx]] x [um [$die dy]] um"
}

# Pins against the DEF
set pin_shapes {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "pin $name is not a port of the DEF"
        continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$mterm getSigType] [$mterm getIoType] against [$bterm getSigType] [$bterm getIoType]"
    }
    set lef_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend lef_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set def_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend def_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[lsort $lef_shapes] ne [lsort $def_shapes]} {
        fail "pin $name has other shapes than in the DEF"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap shape $lef_shapes { lindex $shape 0 }]]
        if {$layers ne "M9"} {
            fail "supply pin $name lies on $layers, not on M9 alone"
        }
        puts "LEF: supply pin $name [$mterm getSigType], [llength $lef_shapes] straps on $layers"
        continue
    }
    foreach shape $lef_shapes {
        set box [lrange $shape 1 4]
        if {[inside_area $box] != [box_area $box]} {
            fail "pin $name reaches outside the outline"
        }
        lassign $box x0 y0 x1 y1
        set on_edge 0
        foreach a $outline b [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
            lassign $a ax ay
            lassign $b bx by
            if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
                set on_edge 1
            }
            if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
                set on_edge 1
            }
        }
        if {!$on_edge} {
            fail "pin $name does not reach the outline's edge"
        }
        dict lappend pin_shapes [lindex $shape 0] [list $name $box]
    }
}
foreach bterm [$block getBTerms] {
    if {[$master findMTerm [$bterm getName]] eq "NULL"} {
        fail "port [$bterm getName] of the DEF has no pin in the abstract"
    }
}

# Obstructions
array set covered {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    set box [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
    set outside [expr {[box_area $box] - [inside_area $box]}]
    if {$outside > 0} {
        fail "obstruction on $layer at ([join [lmap value $box { um $value }] {, }]) covers\
            [format %.3f [expr {double($outside) / $dbu / $dbu}]] um2 outside the outline"
    }
    if {[dict exists $pin_shapes $layer]} {
        foreach pin [dict get $pin_shapes $layer] {
            lassign $pin name pin_box
            if {[overlap $box $pin_box] > 0} {
                fail "obstruction on $layer covers pin $name"
            }
        }
    }
    if {![info exists covered($layer)]} {
        set covered($layer) 0
    }
    incr covered($layer) [inside_area $box]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![info exists covered($layer)]} {
        fail "no obstruction on $layer"
        continue
    }
    set share [expr {100.0 * $covered($layer) / $outline_area}]
    puts [format "LEF: %s blocked over %.2f%% of the outline" $layer $share]
    if {$share < 99.0} {
        fail [format "%s blocked over only %.2f%% of the outline" $layer $share]
    }
}
foreach layer [array names covered] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8}} {
        fail "obstruction on $layer, which the abstract leaves free"
    }
}

if {$failures} {
    puts "FAIL abstract: $failures faults"
    exit 1
}
puts "PASS abstract: outline, pins and obstructions agree with the DEF, the notch is free"

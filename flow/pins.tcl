# Pin placement by edge
# Vertical edges take M4 and M6, horizontal edges M5 and M7, alternating pin
# by pin. The north edge stays empty, as the ECO moves cam2 and cam3 there.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The notch corner is the one vertex of the L that lies inside the bounding box.
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / double($dbu)}]
        set notch_y [expr {$y / double($dbu)}]
    }
}
if {![info exists notch_x]} {
    set notch_x [expr {$die_x / 2}]
    set notch_y [expr {$die_y / 2}]
}

# Pins keep this far from every corner of the outline.
set corner_gap 2.0
# Hooks run inside a procedure, so shared settings live in the global scope.
set ::pin_length 0.096

proc track_positions {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list $origin $step]
}

proc nearest_track {layer axis position} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [track_positions $layer $axis] origin step
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

proc layer_width {layer} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
}

# Spreads the ports evenly over one stretch of an edge. Side is the edge
# (west, east, south), depth the coordinate of the edge, and inward +1 or -1
# for the side of the die.
proc place_stretch {ports side depth inward from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$side eq "south"} {
        set layers {M5 M7}
        set axis x
    } else {
        set layers {M4 M6}
        set axis y
    }
    set step [expr {($to - $from) / double($count)}]
    foreach layer $layers {
        lassign [track_positions $layer $axis] origin pitch
        set pitch [expr {$pitch / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$step < $pitch} {
            error "pins: [llength $ports] ports do not fit on $side from $from to $to"
        }
    }
    set offset [expr {$depth + $inward * $::pin_length / 2}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [nearest_track $layer $axis [expr {$from + ($index + 0.5) * $step}]]
        set width [layer_width $layer]
        if {$axis eq "y"} {
            place_pin -pin_name $port -layer $layer -location [list $offset $along] \
                -pin_size [list $::pin_length $width]
        } else {
            place_pin -pin_name $port -layer $layer -location [list $along $offset] \
                -pin_size [list $width $::pin_length]
        }
        incr index
    }
}

proc port_names {pattern} {
    return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# West edge: camera ports, cam0 to cam3 from south to north
set band [expr {$die_y / 4}]
foreach port {cam0 cam1 cam2 cam3} index {0 1 2 3} {
    set from [expr {$index * $band + ($index == 0 ? $corner_gap : 0.5)}]
    set to [expr {($index + 1) * $band - ($index == 3 ? $corner_gap : 0.5)}]
    place_stretch [port_names ${port}_*] west 0 1 $from $to
}

# Notch edges: dsp0 on the west one, dsp1 on the south one
place_stretch [port_names dsp0_*] west $notch_x -1 \
    [expr {$notch_y + $corner_gap}] [expr {$die_y - $corner_gap}]
place_stretch [port_names dsp1_*] south $notch_y -1 \
    [expr {$notch_x + $corner_gap}] [expr {$die_x - $corner_gap}]

# South edge: downstream port either side of clk and rst_n in the middle
set middle [expr {$die_x / 2}]
set downstream [port_names dn_*]
set half [expr {[llength $downstream] / 2}]
place_stretch [lrange $downstream 0 [expr {$half - 1}]] south 0 1 \
    [expr {$die_x / 4}] [expr {$middle - 1}]
place_stretch {clk rst_n} south 0 1 [expr {$middle - 1}] [expr {$middle + 1}]
place_stretch [lrange $downstream $half end] south 0 1 \
    [expr {$middle + 1}] [expr {3 * $die_x / 4}]

# East edge: scan in the south half, ring in the north half
set scan [concat [port_names scan_en] [port_names scan_mode] \
    [port_names scan_in*] [port_names scan_out*]]
place_stretch $scan east $die_x -1 $corner_gap [expr {$notch_y / 2 - 0.5}]
place_stretch [port_names ring_*] east $die_x -1 \
    [expr {$notch_y / 2 + 0.5}] [expr {$notch_y - $corner_gap}]

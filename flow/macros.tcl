# Register file placement
# Each reorder buffer has two macros, found by master and grouped by the
# buffer instance that holds them. They stand upright in their port's band,
# with pins facing the reorder logic and a pin-access gap in front of each
# pin edge. Rows are cut around them by the tap cell step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_master fakeregfile_128x64

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set margin [expr {$die_x - [$core xMax] / double($dbu)}]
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

# Sizes
# The port strip holds the port's boundary registers between the pins and
# the macros. The north gap leaves room for the ECO's port flops.
set ::site_width 0.054
set ::row_height 0.270
set ::pin_gap 5.0
set port_strip 12.0
set stagger 6.0
set north_gap 10.0

set master [[ord::get_db] findMaster $macro_master]
set ::macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Macros by reorder buffer
set by_port [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp {u_rob_(dsp[01]|cam[0-3])} [$inst getName] -> port]} {
        error "macros: $macro_master [$inst getName] is in no reorder buffer"
    }
    dict lappend by_port $port $inst
}
dict for {port insts} $by_port {
    if {[llength $insts] != 2} {
        error "macros: $port has [llength $insts] macros, not 2"
    }
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# The position a pin-access gap past a macro's far edge, rounded up to a site
proc beyond {x} {
    return [expr {ceil(($x + $::macro_width + $::pin_gap) / $::site_width - 1e-6) * $::site_width}]
}

# The macro pins stand on the M4 tracks only where the macro's y is a
# multiple of both the row height and the M4 pitch.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
proc gcd {a b} {
    return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set row_dbu [expr {round($::row_height * $dbu)}]
set ::macro_y_step [expr {$row_dbu / [gcd $row_dbu $m4_pitch] * $m4_pitch / double($dbu)}]

# The router reaches each pin, 24 nm deep on the macro's edge, by a V4 via
# from an M5 track. The via's M4 (23 nm either side) must overlap the pin and
# keep the 24 nm spacing from the macro's own M4 rails, which start 48 nm in
# from the edge. That leaves a window of 24 nm for the track, and the macro
# moves east by whole sites until a track falls in it.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
set ::m5_origin [expr {$m5_origin / double($dbu)}]
set ::m5_pitch [expr {$m5_pitch / double($dbu)}]

proc pin_access_window {x orient} {
    if {$orient eq "R0"} {
        return [list [expr {$x - 0.023}] [expr {$x + 0.001}]]
    }
    set edge [expr {$x + $::macro_width}]
    return [list [expr {$edge - 0.001}] [expr {$edge + 0.023}]]
}

proc accessible_x {x orient} {
    for {set step 0} {$step < 16} {incr step} {
        set trial [expr {$x + $step * $::site_width}]
        lassign [pin_access_window $trial $orient] low high
        set track [expr {$::m5_origin + ceil(($low - $::m5_origin) / $::m5_pitch + 1e-9) * $::m5_pitch}]
        if {$track < $high - 1e-9} {
            return $trial
        }
    }
    error "macros: no site near $x reaches the M5 tracks"
}

proc place_one {inst x y orient} {
    set x [accessible_x [snap $x $::site_width] $orient]
    set y [snap $y $::macro_y_step]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $x
}

proc sorted_pair {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Camera bands
# Four bands on the west arm, cam0 at the south. Both macros face east, the
# second one's pins toward the reorder logic, the first one's across a gap
# behind the second. Adjacent bands are staggered, so that no column of
# macros walls off the arm. cam3 keeps clear of the north edge.
set band [expr {($core_top - $core_bottom) / 4}]
foreach port {cam0 cam1 cam2 cam3} index {0 1 2 3} {
    if {![dict exists $by_port $port]} {
        continue
    }
    lassign [sorted_pair [dict get $by_port $port]] first second
    set x [snap [expr {$core_left + $port_strip + ($index % 2 == 0 ? $stagger : 0)}] $::site_width]
    set y [expr {$core_bottom + ($index + 0.5) * $band - $macro_height / 2}]
    if {$index == 3} {
        set y [expr {min($y, $core_top - $north_gap - $macro_height)}]
    }
    set x [place_one $first $x $y MY]
    place_one $second [beyond $x] $y MY
}

# dsp0 along the notch west edge
# Stacked north of the notch corner, facing west to the reorder logic, with
# the port strip between them and the notch edge.
if {[dict exists $by_port dsp0]} {
    lassign [sorted_pair [dict get $by_port dsp0]] first second
    set x [expr {$notch_x - $margin - $port_strip - $::macro_width}]
    set y [expr {$notch_y + $margin + $::pin_gap}]
    place_one $first $x $y R0
    place_one $second $x [expr {$y + $macro_height + $::pin_gap}] R0
}

# dsp1 along the notch south edge
# Side by side under the port strip, facing west to the reorder logic and
# the hub beyond it.
if {[dict exists $by_port dsp1]} {
    lassign [sorted_pair [dict get $by_port dsp1]] first second
    set x [snap [expr {$notch_x + 25.0}] $::site_width]
    set y [expr {$notch_y - $margin - $port_strip - $macro_height}]
    set x [place_one $first $x $y R0]
    place_one $second [beyond $x] $y R0
}

# Keep-outs
# Global placement spreads cells over the bounding box of the L, so the
# notch and the pin-access gaps also get hard placement blockages.
proc block_placement {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    return $blockage
}

block_placement [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] $die_x $die_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        block_placement [expr {$x1 - $::pin_gap}] $y1 $x1 $y2
    } else {
        block_placement $x2 $y1 [expr {$x2 + $::pin_gap}] $y2
    }
}

# Room for the ECO
# The ECO moves the cam2 and cam3 port flops, with the buffers between them
# and their pins, to the north edge west of the notch. A band along that
# edge is blocked here and lifted by the ECO. Its depth comes from the port
# count: each port takes one scan flop and about four buffers of BUFx2 size
# (the port and hold buffers of the base), at a density of 0.6. The
# blockage is soft, since the fixed taps and row ends stand in it, so only
# global placement keeps out of it.
set eco_ports [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^cam[23]_}]]
set flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_area [expr {([$flop getWidth] * [$flop getHeight] + 4 * [$buffer getWidth] * [$buffer getHeight]) / double($dbu * $dbu)}]
set eco_density 0.6
set eco_right [expr {$notch_x - $margin}]
set eco_depth [expr {ceil($eco_ports * $port_area / $eco_density / ($eco_right - $core_left) / $::row_height) * $::row_height}]
[block_placement $core_left [expr {$core_top - $eco_depth}] $eco_right $core_top] setSoft
puts [format "macros: %.2f um along the north edge kept free for %d ECO ports" $eco_depth $eco_ports]

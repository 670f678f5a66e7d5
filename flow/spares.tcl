# Spare cells, then the scan chains
# The spares are made after global placement, so that the detailed placer
# legalizes them among the placed logic, and before the chains are
# stitched, so that the spare flops join them. The mix of each group and
# cluster is in spare_plan.txt.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set flow_dir [file dirname [info script]]

# Plan
set ::spare_plan {}
set handle [open [file join $flow_dir spare_plan.txt]]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line kind cell group cfg hub port
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell for $kind"
    }
    lappend ::spare_plan [dict create kind $kind master $master group $group cfg $cfg hub $hub port $port]
}
close $handle

# Rows and keep-outs
# A spot is legal when every row that it spans covers it, so the notch and
# the rows cut around the macros are left out, and when it keeps clear of
# every placement blockage: the notch, the pin-access gaps and the band
# along the north edge that the top-level ECO fills.
set first_row [lindex [$block getRows] 0]
set ::row_height [[$first_row getSite] getHeight]
set ::site_width [[$first_row getSite] getWidth]
set ::row_origin [[$first_row getBBox] yMin]
set ::row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set ::row_origin [expr {min($::row_origin, [$box yMin])}]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set clearance [expr {round(2.0 * $dbu)}]
set ::keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

proc in_rows {x1 y1 x2 y2} {
    set first [expr {int(floor(double($y1 - $::row_origin) / $::row_height))}]
    set last [expr {int(ceil(double($y2 - $::row_origin) / $::row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$::row_origin + $index * $::row_height}]
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        set covered 0
        foreach span [dict get $::row_spans $y] {
            if {[lindex $span 0] <= $x1 && [lindex $span 1] >= $x2} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            return 0
        }
    }
    return 1
}

proc legal {x1 y1 x2 y2} {
    if {![in_rows $x1 $y1 $x2 $y2]} {
        return 0
    }
    foreach box $::keep_outs {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

# The legal spot for a box of the given size nearest to a point, searched
# in steps of one micron up to reach, all in database units
proc nearest_spot {x y width height reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set steps [expr {int($reach / $dbu)}]
    set offsets {}
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            lappend offsets [list [expr {abs($i) + abs($j)}] $i $j]
        }
    }
    foreach entry [lsort -integer -index 0 $offsets] {
        lassign $entry distance i j
        set x1 [expr {$x + $i * $dbu - $width / 2}]
        set y1 [expr {$y + $j * $dbu - $height / 2}]
        if {[legal $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]} {
            return [list [expr {$x1 + $width / 2}] [expr {$y1 + $height / 2}]]
        }
    }
    return {}
}

# Cells of one group or cluster
# The cells are laid out left to right on every second row, a cell's width
# apart, so that they add about a quarter to the local density and the
# detailed placer moves them little.
proc spare_cells {name column} {
    set cells {}
    foreach entry $::spare_plan {
        for {set index 0} {$index < [dict get $entry $column]} {incr index} {
            lappend cells [list spare_${name}_[dict get $entry kind]_$index [dict get $entry kind] [dict get $entry master]]
        }
    }
    return $cells
}

proc footprint {cells row_width} {
    set x 0
    set rows 1
    foreach cell $cells {
        set width [expr {2 * [[lindex $cell 2] getWidth]}]
        if {$x > 0 && $x + $width > $row_width} {
            incr rows
            set x 0
        }
        incr x $width
    }
    return [list $row_width [expr {(2 * $rows - 1) * $::row_height}]]
}

proc snap {value step origin} {
    return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

proc make_spares {name column x y row_width} {
    set block [ord::get_db_block]
    set cells [spare_cells $name $column]
    lassign [footprint $cells $row_width] width height
    set left [snap [expr {$x - $width / 2}] $::site_width 0]
    set bottom [snap [expr {$y - $height / 2}] $::row_height $::row_origin]

    # Ties
    # A tie-high cell drives a net of its own with no load, since the
    # project's simulations stub out every cell that the netlist shows
    # without connections, and that would hide the tie cell's model.
    set lows {}
    set ties {}
    set created {}
    foreach cell $cells {
        lassign $cell inst_name kind master
        set inst [odb::dbInst_create $block $master $inst_name]
        lappend created $inst
        if {$kind in {tielo tiehi}} {
            set net [odb::dbNet_create $block ${inst_name}_net]
            [$inst findITerm [expr {$kind eq "tielo" ? "L" : "H"}]] connect $net
            lappend ties $net
            if {$kind eq "tielo"} {
                lappend lows $net
            }
        }
    }

    # Inputs
    # Every input is tied low, taking the tie-low cells in turn. A spare
    # flop's clock, scan enable and scan input are left to the clock and
    # scan steps.
    set clock [[$block findBTerm clk] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set next_low 0
    foreach inst $created {
        set master [$inst getMaster]
        set flop [$master isSequential]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$flop && $pin eq "CLK"} {
                $iterm connect $clock
            } elseif {$flop && $pin eq "SE"} {
                $iterm connect $scan_enable
            } elseif {$flop && $pin eq "SI"} {
                continue
            } else {
                $iterm connect [lindex $lows [expr {$next_low % [llength $lows]}]]
                incr next_low
            }
        }
    }

    # Places
    # The box is kept out of later groups and clusters.
    set margin [expr {$::row_height * 4}]
    lappend ::keep_outs [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
        [expr {$left + $width + $margin}] [expr {$bottom + $height + $margin}]]
    set x $left
    set y $bottom
    foreach inst $created {
        set width [[$inst getMaster] getWidth]
        if {$x > $left && $x + 2 * $width > $left + $row_width} {
            set x $left
            incr y [expr {2 * $::row_height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [expr {2 * $width}]
    }

    # Gates and ties are kept from the repairs. Flops stay free, since the
    # tree builder stops on a flop that is dont_touch.
    foreach inst $created {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    return $created
}

set ::spare_records {}
proc record {name created} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst $created {
        lassign [$inst getLocation] x y
        lappend ::spare_records [format "%s %s %s %.3f %.3f" [$inst getName] $name \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Clusters
# Each cluster stands at the centre of the cells whose late changes it
# serves, or at the nearest legal spot within 30 um.
set cluster_cells [dict create cfg {} hub {}]
set ports {dsp0 dsp1 cam0 cam1 cam2 cam3}
foreach port $ports {
    dict set cluster_cells $port {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_cfg.u_regs.* $name]} {
        dict lappend cluster_cells cfg $inst
    } elseif {[regexp {^(g_queue\[\d+\]\.u_queue|u_arbiter)\.} $name]} {
        dict lappend cluster_cells hub $inst
    } elseif {[regexp {^u_port_(\w+)\.(pressure|prio)} $name -> port]} {
        dict lappend cluster_cells $port $inst
    }
}

set cluster_width [expr {round(12.0 * $dbu)}]
set clusters 0
dict for {cluster insts} $cluster_cells {
    if {[llength $insts] == 0} {
        error "spares: no cells found for the $cluster cluster"
    }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set column [expr {$cluster in {cfg hub} ? $cluster : "port"}]
    lassign [footprint [spare_cells $cluster $column] $cluster_width] width height
    set spot [nearest_spot [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] \
        $width $height [expr {30 * $dbu}]]
    if {$spot eq ""} {
        error "spares: no legal spot for the $cluster cluster"
    }
    record $cluster [make_spares $cluster $column {*}$spot $cluster_width]
    incr clusters
}

# Grid
# One group every 20 um in x and y over the core's bounding box, moved to
# the nearest legal spot within 8 um, or left out where there is none (in
# the notch, over a macro or in the north band).
set pitch [expr {round(20.0 * $dbu)}]
set group_width [expr {round(4.0 * $dbu)}]
lassign [footprint [spare_cells g000 group] $group_width] width height
set core [$block getCoreArea]
set groups 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set spot [nearest_spot $x $y $width $height [expr {8 * $dbu}]]
        if {$spot eq ""} {
            incr skipped
            continue
        }
        set name [format g%03d $groups]
        record $name [make_spares $name group {*}$spot $group_width]
        incr groups
    }
}

# Record of the spares made, for the check of the final layout
set handle [open [file join $::env(RESULTS_DIR) 3_3_spares.txt] w]
puts $handle [join $::spare_records "\n"]
close $handle

set area 0
foreach record $::spare_records {
    set master [$db findMaster [lindex $record 2]]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
global_connect
puts [format "spares: %d groups on a %.0f um grid (%d grid points without a legal spot), %d clusters,\
    %d cells, %.1f um2" $groups [expr {double($pitch) / $dbu}] $skipped $clusters \
    [llength $::spare_records] [expr {double($area) / $dbu / $dbu}]]

source [file join $flow_dir scan_stitch.tcl]

# Scan chain order along the clock leaves
# The chains were stitched by location before the tree existed, so most links
# joined flops on two leaves. Hold takes the two clock paths apart below the
# point where they part, with skew and 5% variation each way, and that cost
# buffers on thousands of SI pins. Each chain keeps its flops, scan input and
# scan output, and is stitched again leaf by leaf: leaves in the order in
# which the chain first reached them, flops within a leaf by nearest
# neighbour. Run after the last change to the leaves and before the hold
# repair.
set block [ord::get_db_block]
set core_chains 16

proc passes_value {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(BUF|HB|INV)} $master]
}

# The scan flops that a net reaches through buffers and inverters, with the
# cells passed on the way
proc scan_loads {net} {
    set flops {}
    set passed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[passes_value $inst]} {
            lassign [scan_loads [[$inst findITerm Y] getNet]] more cells
            lappend flops {*}$more
            lappend passed $inst {*}$cells
        }
    }
    return [list $flops $passed]
}

proc port_net {port} {
    return [[[ord::get_db_block] findBTerm $port] getNet]
}

proc flop_net {flop} {
    return [[$flop findITerm QN] getNet]
}

# The flops of a chain in their present order, from its scan input
proc trace_chain {index} {
    set net [port_net scan_in\[$index\]]
    set chain {}
    set seen [dict create]
    while 1 {
        lassign [scan_loads $net] flops passed
        if {[llength $flops] == 0} {
            break
        }
        if {[llength $flops] > 1} {
            error "scan restitch: chain $index forks after [llength $chain] flops"
        }
        set flop [lindex $flops 0]
        if {[dict exists $seen [$flop getName]]} {
            error "scan restitch: chain $index loops at [$flop getName]"
        }
        dict set seen [$flop getName] 1
        lappend chain $flop
        set net [flop_net $flop]
    }
    return $chain
}

# The scan output hangs on the last flop's net, directly or through buffers
# that the repairs may have changed since the stitching. A repair can also
# share one of those buffers with functional loads, so the path moves to the
# new last flop only below the buffers that feed nothing but the scan output.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc move_scan_out {index old_last new_last} {
    set port [[ord::get_db_block] findBTerm scan_out\[$index\]]

    # Buffers from the port back to the old last flop
    set path {}
    set inst [driver [$port getNet]]
    while {$inst ne $old_last} {
        if {$inst eq "" || ![passes_value $inst]} {
            error "scan restitch: scan_out\[$index\] is not driven from [$old_last getName]"
        }
        lappend path $inst
        set inst [driver [[$inst findITerm A] getNet]]
    }

    # The farthest buffer whose output feeds the scan output alone
    set moved ""
    foreach inst $path {
        if {[sinks [[$inst findITerm Y] getNet]] != 1} {
            break
        }
        set moved $inst
    }
    if {$moved eq ""} {
        $port disconnect
        $port connect [flop_net $new_last]
        return
    }
    [$moved findITerm A] disconnect
    [$moved findITerm A] connect [flop_net $new_last]
    $moved setLocation {*}[$new_last getLocation]
    $moved setPlacementStatus PLACED
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc first_sync_stage {flop} {
    return [regexp {sync[^/.]*[/.]stage1} [$flop getName]]
}

# New order of one chain
proc leaf_order {flops} {
    set leaves [dict create]
    set rank [dict create]
    set position 0
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {![dict exists $leaves $leaf]} {
            dict set rank $leaf $position
        }
        dict lappend leaves $leaf $flop
        incr position
    }
    set order {}
    set previous ""
    set ranked [lsort -integer -index 0 [lmap leaf [dict keys $leaves] { list [dict get $rank $leaf] $leaf }]]
    foreach leaf [lmap entry $ranked { lindex $entry 1 }] {
        set left [dict get $leaves $leaf]
        if {$previous eq ""} {
            set previous [lindex $left 0]
        }
        while {[llength $left] > 0} {
            set best 0
            set best_distance [distance $previous [lindex $left 0]]
            for {set i 1} {$i < [llength $left]} {incr i} {
                set d [distance $previous [lindex $left $i]]
                if {$d < $best_distance} {
                    set best $i
                    set best_distance $d
                }
            }
            set previous [lindex $left $best]
            lappend order $previous
            set left [lreplace $left $best $best]
        }
    }
    if {[first_sync_stage [lindex $order end]]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    return $order
}

# Links whose flops sit on two leaves, and the length of all links in um
proc leaf_links {flops} {
    set count 0
    set length 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        set previous [lindex $flops $i-1]
        if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
            incr count
        }
        incr length [distance $flop $previous]
    }
    return [list $count $length]
}

# Cells left driving nothing once the SI pins move: hold buffers that the
# placement repair put on the old links
proc remove_unloaded {cells} {
    set removed 0
    foreach inst $cells {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    return $removed
}

proc restitch {index} {
    set flops [trace_chain $index]
    set before [leaf_links $flops]
    set order [leaf_order $flops]

    # Old links
    set passed {}
    lappend passed {*}[lindex [scan_loads [port_net scan_in\[$index\]]] 1]
    foreach flop $flops {
        lappend passed {*}[lindex [scan_loads [flop_net $flop]] 1]
    }
    set first_si [[lindex $flops 0] findITerm SI]
    set scan_in_net [$first_si getNet]
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }

    # New links
    set previous $scan_in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [flop_net $flop]
    }
    move_scan_out $index [lindex $flops end] [lindex $order end]

    set removed [remove_unloaded [lreverse $passed]]
    return [list [llength $flops] {*}$before {*}[leaf_links $order] $removed]
}

# Chains 0 to 15 on clk, 16 on ring_clk
set totals {0 0 0 0 0 0}
for {set index 0} {$index <= $core_chains} {incr index} {
    set result [restitch $index]
    set totals [lmap total $totals value $result { expr {$total + $value} }]
}
lassign $totals flops before length_before after length_after removed
set dbu [$block getDbUnitsPerMicron]
puts [format "scan restitch: %d chains, %d flops, links between leaves %d before and %d after,\
    link length %.0f um before and %.0f um after, %d cells of old links removed" [expr {$core_chains + 1}] \
    $flops $before $after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]

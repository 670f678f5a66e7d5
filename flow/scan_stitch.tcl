# Scan chain stitching
# Sixteen chains on clk and one on ring_clk. The flops of each clock are
# ordered along a serpentine of vertical columns over the placement and cut
# into chains of equal length, so that each chain covers one region and each
# link is short. No chain ends on a synchronizer's first stage. This fixes
# which flops form each chain. Their order within it is made again along the
# clock leaves once the tree stands (scan_restitch.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::column_width 10.0
set core_chains 16

# The clock port that reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc serpentine {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / ($::column_width * $dbu))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$flop getName] $flop]
    }
    set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
    return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }]
}

proc first_sync_stage {flop} {
    return [regexp {sync[^/.]*[/.]stage1} [$flop getName]]
}

proc output_net {flop} {
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$flop getName]__scan_q]
        $qn connect $net
    }
    return $net
}

# The net that a scan output port takes its value from, with its tie cell gone
proc scan_out_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    return $net
}

proc scan_in_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

proc stitch {flops index} {
    if {[first_sync_stage [lindex $flops end]]} {
        set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }
    set previous [scan_in_net scan_in\[$index\]]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [output_net $flop]
    }
    # The chain's last flop drives the scan output through a buffer of its
    # own, so that the port's load stays off the functional net.
    set out [scan_out_net scan_out\[$index\]]
    set last [lindex $flops end]
    set buffer [odb::dbInst_create [ord::get_db_block] \
        [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [output_net $last]
    [$buffer findITerm Y] connect $out
}

# Scan flops by clock
set by_clock [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_clock $source]} {
        error "scan stitch: [$inst getName] is clocked from '$source'"
    }
    dict lappend by_clock $source $inst
}

# Core chains
set ordered [serpentine [dict get $by_clock clk]]
set total [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set from [expr {$chain * $total / $core_chains}]
    set to [expr {($chain + 1) * $total / $core_chains - 1}]
    stitch [lrange $ordered $from $to] $chain
}

# Ring chain
stitch [serpentine [dict get $by_clock ring_clk]] $core_chains
global_connect
puts "scan stitch: $total flops on clk, [llength [dict get $by_clock ring_clk]] on ring_clk"

# Scan enable tree
# scan_en reaches the SE pin of every scan flop and clock gate. It is held
# constant in both modes, so timing repair never looks at it, and the
# buffers that the placement repairs strung along it left slews over the
# limit at SS. They are taken out here and a tree is built over a grid of
# tiles: leaves of at most 24 pins in tiles of 10 um, each level above
# gathering the drivers of tiles twice as large, stronger buffers on the
# long nets of the upper levels, and one root buffer at the port.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set source [[$block findBTerm scan_en] getNet]
set fanout 24
set tile 10.0

proc center {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The standing tree and its loads
set old_cells {}
set loads {}
set frontier [list [list $source 0]]
while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend old_cells $inst
                set inverted [expr {$inversions + [string match INV* $master]}]
                lappend next [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[[$iterm getMTerm] getName] eq "SE"} {
                if {$inversions % 2} {
                    error "scan enable tree: [$inst getName]/SE sees scan_en inverted"
                }
                lassign [center $inst] x y
                lappend loads [list $iterm $x $y]
            } else {
                error "scan enable tree: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set frontier $next
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach load $loads {
    [lindex $load 0] disconnect
}

# One level: the nodes of each tile, in runs of at most fanout along x, get
# a buffer at their center.
proc build_level {nodes size fanout master level} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tiles [dict create]
    foreach node $nodes {
        lassign $node iterm x y
        dict lappend tiles [list [expr {int($x / $size)}] [expr {int($y / $size)}]] $node
    }
    set drivers {}
    set index 0
    foreach key [lsort [dict keys $tiles]] {
        set members [lsort -real -index 1 [dict get $tiles $key]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set group [lrange $members $first [expr {$first + $fanout - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / [llength $group]}]
            set name scan_enable_buffer_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block scan_enable_net_${level}_$index]
            [$buffer findITerm Y] connect $net
            foreach node $group {
                [lindex $node 0] connect $net
            }
            lappend drivers [list [$buffer findITerm A] $x $y]
            lappend ::scan_enable_cells $name
            incr index
        }
    }
    return $drivers
}

# The levels go on until one buffer is left. Stopping at 24 loads left the
# root at the port with a net across the whole die and slews of 520 ps.
set ::scan_enable_cells {}
set nodes $loads
set level 0
set masters {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
while {[llength $nodes] > 1} {
    set master [$db findMaster [lindex $masters [expr {min($level, 3)}]]]
    set nodes [build_level $nodes [expr {$tile * (1 << $level)}] $fanout $master $level]
    incr level
}

# Root at the port
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] scan_enable_buffer_root]
$root setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_net_root]
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $source
foreach node $nodes {
    [lindex $node 0] connect $root_net
}
lappend ::scan_enable_cells scan_enable_buffer_root

global_connect
detailed_placement
set_dont_touch [get_cells $::scan_enable_cells]
set_dont_touch [get_nets [lmap name $::scan_enable_cells { [[[$block findInst $name] findITerm Y] getNet] getName }]]
puts "scan enable tree: [llength $loads] SE pins, [llength $old_cells] old cells out, [llength $::scan_enable_cells] buffers on [expr {$level + 1}] levels"

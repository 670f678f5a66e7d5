# Census of the hold buffers in a layout database
# The timing repair names every buffer that it inserts for hold hold<N>. Each
# one is counted under the kind of path that it delays, taken from the worst
# hold path through its output at one corner and mode, and a few paths of
# each kind are shown. With MARB_NAMES set, the names of the hold buffers are
# only listed, so that the stages of one build can be compared.
read_db $::env(MARB_ODB)
set block [ord::get_db_block]

set hold_buffers [lmap inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set inst
}]

# Names only
if {[info exists ::env(MARB_NAMES)]} {
    set out [open $::env(MARB_NAMES) w]
    foreach inst $hold_buffers {
        puts $out [$inst getName]
    }
    close $out
    puts "hold census: [llength $hold_buffers] hold buffers in $::env(MARB_ODB)"
    exit 0
}

foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(MARB_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set label "$::env(MARB_MODE) $::env(MARB_CORNER)"

proc db_inst {pin} {
    return [sta::sta_to_db_inst [get_property $pin instance]]
}

proc start_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [expr {[[[db_inst $pin] getMaster] isBlock] ? "macro" : "register"}]
}

proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set master [[db_inst $pin] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [get_property $pin lib_pin_name]
    if {$name eq "SI"} {
        return scan_in
    }
    return [expr {$name eq "D" ? "data" : "control"}]
}

# Class of a path, in the order that decides when one buffer serves several
set classes {"scan in" "register file input" "port input" "register file output"
    "port output" "register to register"}

proc path_class {path} {
    set end [end_kind [get_property $path endpoint]]
    set start [start_kind [get_property $path startpoint]]
    if {$end eq "scan_in"} {
        return "scan in"
    }
    if {$end eq "macro"} {
        return "register file input"
    }
    if {$start eq "port"} {
        return "port input"
    }
    if {$start eq "macro"} {
        return "register file output"
    }
    if {$end eq "port"} {
        return "port output"
    }
    if {$end eq "data"} {
        return "register to register"
    }
    return "other ($end)"
}

# Worst hold path through each buffer
set buffer_class [dict create]
set endpoint_path [dict create]
set endpoint_class [dict create]
foreach inst $hold_buffers {
    set output [sta::find_pin [$inst getName]/Y]
    set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
    if {$path eq ""} {
        dict lappend buffer_class untimed [$inst getName]
        continue
    }
    set class [path_class $path]
    dict lappend buffer_class $class [$inst getName]
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $endpoint_path $end]} {
        dict set endpoint_path $end $path
        dict set endpoint_class $end $class
    }
}

# Counts by class
puts "hold census: [llength $hold_buffers] hold buffers in $::env(MARB_ODB)"
set masters [dict create]
foreach inst $hold_buffers {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    puts [format "hold census: master %-20s %6d" $master $count]
}
set known [concat $classes [lsort [lmap class [dict keys $buffer_class] {
    if {$class in $classes} continue
    set class
}]]]
set endpoint_count [dict create]
dict for {end class} $endpoint_class {
    dict incr endpoint_count $class
}
puts [format "hold census: %-24s %8s %10s" class buffers endpoints]
foreach class $known {
    set buffers [expr {[dict exists $buffer_class $class] ? [llength [dict get $buffer_class $class]] : 0}]
    set ends [expr {[dict exists $endpoint_count $class] ? [dict get $endpoint_count $class] : 0}]
    puts [format "hold census: %-24s %8d %10d" $class $buffers $ends]
}

# Scan links on one clock leaf or on two
set same 0
set apart 0
dict for {end class} $endpoint_class {
    set path [dict get $endpoint_path $end]
    set start [get_property $path startpoint]
    if {$class ne "scan in" || [get_property $start is_port]} {
        continue
    }
    set launch [[[db_inst $start] findITerm CLK] getNet]
    set capture [[[db_inst [get_property $path endpoint]] findITerm CLK] getNet]
    if {$launch eq $capture} {
        incr same
    } else {
        incr apart
    }
}
puts "hold census: scan links with hold buffers, $same with both flops on one clock leaf, $apart on two leaves"

# Example paths
# Both clock arrivals are early ones, so that their difference is the skew
# between the two leaves. The slack without the buffers is estimated by
# taking out the delay through each hold buffer on the path.
proc clock_arrival {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set inst [db_inst $pin]
    foreach clock_pin {CLK wclk} {
        set iterm [$inst findITerm $clock_pin]
        if {$iterm ne "NULL"} {
            return [format "%.1f" [get_property [sta::find_pin [get_full_name \
                [get_property $pin instance]]/$clock_pin] arrival_min_rise]]
        }
    }
    return ""
}

proc hold_delay {path} {
    set added 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
            && [regexp {^hold[0-9]+$} [get_full_name [get_property $pin instance]]]} {
            set added [expr {$added + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $added
}

set examples [expr {[info exists ::env(MARB_EXAMPLES)] ? $::env(MARB_EXAMPLES) : 3}]
foreach class $known {
    set ranked {}
    dict for {end path} $endpoint_path {
        if {[dict get $endpoint_class $end] eq $class} {
            lappend ranked [list [hold_delay $path] $end]
        }
    }
    # The path with the most hold delay, then typical ones further down
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set picked {}
    for {set k 0} {$k < $examples && $k < [llength $ranked]} {incr k} {
        lappend picked [lindex $ranked [expr {$k * [llength $ranked] / ($examples + 1)}]]
    }
    foreach entry [lsort -unique -index 1 $picked] {
        lassign $entry added end
        set path [dict get $endpoint_path $end]
        set start [get_property $path startpoint]
        set slack [get_property $path slack]
        set launch [clock_arrival $start]
        set capture [clock_arrival [get_property $path endpoint]]
        puts [format "hold census: %s: %s -> %s, clock %s -> %s ps, slack %.1f ps, buffers add %.1f ps, %.1f ps without them" \
            $class [get_full_name $start] $end [expr {$launch eq "" ? "port" : $launch}] $capture \
            $slack $added [expr {$slack - $added}]]
    }
}

# Stages
# Each stage's list of names, oldest first, gives the buffers that it added.
if {[info exists ::env(MARB_STAGE_NAMES)]} {
    set final [dict create]
    foreach inst $hold_buffers {
        dict set final [$inst getName] 1
    }
    set before [dict create]
    foreach entry $::env(MARB_STAGE_NAMES) {
        lassign [split $entry =] stage file
        set now [dict create]
        set added 0
        set kept 0
        set handle [open $file]
        foreach name [split [string trim [read $handle]] \n] {
            if {$name eq ""} continue
            dict set now $name 1
            if {![dict exists $before $name]} {
                incr added
                incr kept [dict exists $final $name]
            }
        }
        close $handle
        puts [format "hold census: stage %-28s %6d hold buffers, %6d new, %6d of these in the final database" \
            $stage [dict size $now] $added $kept]
        set before $now
    }
}

# Worst hold slack
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts [format "hold census: %s worst hold slack %.1f ps, %s -> %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

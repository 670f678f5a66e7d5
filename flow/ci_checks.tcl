# Checks of a placed stage for continuous integration: constraints that match
# nothing, unconstrained endpoints, unclocked registers, combinational loops,
# generated clocks without a master, illegal macros and unconnected supplies
foreach lib $::env(MARB_LIBS) {
    read_liberty $lib
}
read_db $::env(MARB_ODB)
set failed {}

# Constraints
# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply.
puts "CI: reading $::env(MARB_SDC)"
read_sdc $::env(MARB_SDC)
puts "CI: read $::env(MARB_SDC)"
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Endpoints, clocks and loops
# Each finding is a line with its count ("There is 1 unclocked register/latch
# pin.") followed by the pins, loops or clocks behind it, indented. Every
# finding fails, and so does any line of another form, since it may be a
# finding in words that this check does not read.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
puts $setup_report
set findings {}
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count finding]} {
        lappend findings [list $count $finding {}]
    } elseif {[regexp {^  (\S.*)$} $line -> item] && [llength $findings] > 0} {
        if {![regexp {^[|-]} $item]} {
            lset findings end 2 end+1 $item
        }
    } elseif {[string trim $line] ne ""} {
        lappend failed "check_setup printed a line that this check does not read: $line"
    }
}
foreach finding $findings {
    lassign $finding count words items
    set shown [join [lrange $items 0 4] ", "]
    if {[llength $items] > 5} {
        append shown " and [expr {[llength $items] - 5}] more"
    }
    lappend failed "$count $words ($shown)"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failed "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failed "macro [$inst getName] leaves the core"
    }
}
with_output_to_variable placement_report { check_placement -verbose }
puts $placement_report
if {[regexp -nocase {violation|overlap} $placement_report]} {
    lappend failed "check_placement"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failed "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message] || !$message} {
        lappend failed "$net fails check_power_grid"
    }
}

foreach failure [lrange $failed 0 20] {
    puts "CI FAIL: $failure"
}
puts "CI: [llength $failed] failures"
exit [expr {[llength $failed] > 0}]

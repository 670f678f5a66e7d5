# A faulty copy of the placed database, on which the placed-stage checks
# must fail. The first spare flop is taken out of its scan chain, its scan
# input is tied low like its data input, and it is clocked from a new input
# port that has no clock. It then ends and starts no timed path, so only the
# check for unclocked registers can find it.
read_db $::env(MARB_ODB)
set block [ord::get_db_block]

# Spare flop
set flop NULL
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    error "no spare flop in $::env(MARB_ODB)"
}
set tied 0
foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
    }
}
if {!$tied} {
    error "the D input of [$flop getName] is not tied low"
}

# Out of the scan chain
# The flop's scan successor takes its scan predecessor's net.
set low [[$flop findITerm D] getNet]
set scan_in [[$flop findITerm SI] getNet]
set scan_out [[$flop findITerm QN] getNet]
if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "[$flop getName] is not on a scan chain"
}
foreach iterm [$scan_out getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $scan_in
    }
}
foreach bterm [$scan_out getBTerms] {
    $bterm disconnect
    $bterm connect $scan_in
}
[$flop findITerm SI] disconnect
set kept [$low isDoNotTouch]
$low setDoNotTouch 0
[$flop findITerm SI] connect $low
$low setDoNotTouch $kept

# Clock from an input without a clock
set net [odb::dbNet_create $block unclocked_input]
set port [odb::dbBTerm_create $net unclocked_input]
$port setIoType INPUT
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $net

set handle [open $::env(MARB_FLOP_NAME) w]
puts $handle [$flop getName]
close $handle
puts "unclocked flop: [$flop getName]"
write_db $::env(MARB_OUT)

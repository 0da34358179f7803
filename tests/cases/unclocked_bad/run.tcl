source flow/common.tcl
read_db $build/4_place.odb
read_constraints constraints/wfc_func.sdc
set block [ord::get_db_block]

proc tie_net {cell pin name} {
    set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$tie findITerm $pin] connect $net
    return $net
}

proc report_lines {report} {
    set channel [open $report]
    set lines [lmap line [split [read $channel] "\n"] {string trim $line}]
    close $channel
    return $lines
}

# EXTRA SPARE FLOP
# One more spare flop, tied as the clusters tie theirs, so that the set-aside
# is also seen on a database without clusters.
set low [tie_net sg13g2_tielo L_LO bad_case_spare_low]
set high [tie_net sg13g2_tiehi L_HI bad_case_spare_high]
set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_bad_case_flop0]
foreach pin {CLK D SCD SCE} { [$spare findITerm $pin] connect $low }
[$spare findITerm RESET_B] connect $high
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_.*_flop\d+$} [$inst getName]]} { incr spares }
}

set report $build/tests/unclocked_spare_check_setup.txt
if {[catch {check_constraints $report 1} message]} {
    puts "rejected the spare flops' tied clocks, which must pass: $message"
    exit 1
}
if {"spare flop clock pins set aside: $spares" ni [report_lines $report]} {
    puts "the report does not set aside all $spares spare flop clock pins, see $report"
    exit 1
}

# FUNCTIONAL FLOP TIED LOW
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
    }
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [tie_net sg13g2_tielo L_LO bad_case_clock_low]
set pin [string map {\\ ""} [$flop getName]]/CLK

set report $build/tests/unclocked_bad_check_setup.txt
if {![catch {check_constraints $report 1} message]} {
    puts "accepted $pin tied low, which must fail"
    exit 1
}
if {$pin ni [report_lines $report]} {
    puts "rejected the tied clock, but the report does not name $pin, see $report"
    exit 1
}
puts "rejected $pin tied low as expected: $message"

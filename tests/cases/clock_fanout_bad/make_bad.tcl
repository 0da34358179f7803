read_db $::env(BUILD)/5_cts.odb
set block [ord::get_db_block]

# CORE CLOCK FLOPS BY LEAF
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || ![string match u_core/* [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict lappend leaves [$net getName] $inst }
}

# FULL LEAF
# The fullest leaf takes the nearest flops of other leaves until it has one
# sink more than the tree's bound.
set full ""
dict for {name flops} $leaves {
    if {$full eq "" || [llength $flops] > [llength [dict get $leaves $full]]} { set full $name }
}
set net [$block findNet $full]
lassign [[lindex [dict get $leaves $full] 0] getLocation] x y
set others {}
dict for {name flops} $leaves {
    if {$name eq $full} continue
    foreach flop $flops {
        lassign [$flop getLocation] flop_x flop_y
        lappend others [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $flop]
    }
}
set needed [expr {$::env(CLOCK_MAX_FANOUT) + 1 - [llength [dict get $leaves $full]]}]
foreach entry [lrange [lsort -integer -index 0 $others] 0 [expr {$needed - 1}]] {
    set clock [[lindex $entry 1] findITerm CLK]
    $clock disconnect
    $clock connect $net
}

set channel [open $::env(BUILD)/tests/clock_fanout_bad.net w]
puts $channel [string map {\\ ""} $full]
close $channel
write_db $::env(BUILD)/tests/clock_fanout_bad.odb

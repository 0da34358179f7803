set odb_file $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set max_insertion 2.7
set max_skew 0.6

# The tree's own leaf bound, so that every leaf can take one more sink
if {[info exists ::env(CLOCK_MAX_FANOUT)]} {
    set max_leaf $::env(CLOCK_MAX_FANOUT)
} else {
    set channel [open flow/backend.mk]
    set found [regexp -line {^export CLOCK_MAX_FANOUT := (\d+)$} [read $channel] -> max_leaf]
    close $channel
    if {!$found} {
        puts "FAIL fanout: no CLOCK_MAX_FANOUT in the environment or in flow/backend.mk"
        exit 1
    }
}

# ONE CORNER
set libraries [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
define_corners $corner
foreach lib $libraries { read_liberty -corner $corner $lib }
read_db $odb_file

# The flow's procs alone, since flow/common.tcl also loads both corners.
set channel [open flow/common.tcl]
set command ""
foreach line [split [read $channel] "\n"] {
    append command $line "\n"
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
close $channel
source flow/wire_rc.tcl
set_wire_parasitics $corner

set ::clock_tree_built 1
set sdc [dict get {func constraints/wfc_func.sdc shift constraints/wfc_shift.sdc} $mode]
read_constraints $sdc

# PARASITICS
# A routed database is timed on the sign-off command's extraction of the same
# corner (the views' SPEF), a placed one on the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
        puts "FAIL parasitics: a routed database needs the sign-off SPEF of its corner (CHECK_SPEF)"
        exit 1
    }
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# SINKS BY CLOCK
# Flops come from the timer and the SRAM clock pins from the macros. A macro
# clock pin that no clock reaches (the tied BIST clock) is not a sink.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] { lappend macro_pins $pin }
}
if {[llength $macro_pins] == 0} {
    puts "FAIL sinks: no SRAM clock pin found"
    exit 1
}
set failures 0
set arrivals_all {}
set largest_leaf 0
set largest_net ""
puts [format "%-10s %-6s %-6s %6s %8s %8s %8s %5s  %s" clock mode corner sinks min_ns max_ns skew_ns leaf latest]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach pin $macro_pins {
        set pin_clocks [get_property $pin clocks]
        if {$pin_clocks eq ""} continue
        if {[lsearch -exact [get_name $pin_clocks] $name] >= 0} { lappend pins $pin }
    }
    set earliest ""
    set latest ""
    set unclocked 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival == 0.0} { incr unclocked; continue }
        lappend arrivals_all $arrival
        if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival; set latest_pin [get_full_name $pin] }
    }
    if {$latest eq ""} {
        puts "FAIL $name/$mode/$corner: no clocked sink"
        incr failures
        continue
    }
    set skew [expr {$latest - $earliest}]

    # LEAF FANOUT
    # Sinks of this clock on each net. A spare flop's clock pin sits on a tie,
    # which no clock reaches, so it is not a sink.
    set sinks_by_net [dict create]
    set seen [dict create]
    foreach pin $pins {
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} continue
        dict set seen $pin_name 1
        dict lappend sinks_by_net [get_full_name [get_nets -of_objects $pin]] $pin_name
    }
    set leaf 0
    set over {}
    dict for {net sinks} $sinks_by_net {
        set count [llength $sinks]
        if {$count > $leaf} { set leaf $count }
        if {$count > $largest_leaf} {
            set largest_leaf $count
            set largest_net $net
        }
        if {$count > $max_leaf} { lappend over "$net ($count)" }
    }
    puts [format "%-10s %-6s %-6s %6d %8.3f %8.3f %8.3f %5d  %s" $name $mode $corner [llength $pins] $earliest $latest \
        $skew $leaf $latest_pin]
    if {[llength $over] > 0} {
        puts [format "FAIL %s/%s/%s/fanout: %d clock nets with more than %d sinks: %s" $name $mode $corner \
            [llength $over] $max_leaf [join [lrange $over 0 9] ", "]]
        incr failures
    }
    if {$unclocked > 0} {
        puts "FAIL $name/$mode/$corner/unclocked: $unclocked sinks without a propagated arrival"
        incr failures
    }
    if {$latest > $max_insertion} {
        puts [format "FAIL %s/%s/%s/insertion: %.3f ns over %.1f ns" $name $mode $corner $latest $max_insertion]
        incr failures
    }
    if {$skew > $max_skew} {
        puts [format "FAIL %s/%s/%s/skew: %.3f ns over %.1f ns" $name $mode $corner $skew $max_skew]
        incr failures
    }
}

# BOTH TREES
# core_clk and axil_clk are timed together, so their skew limit spans both trees.
set both [expr {[tcl::mathfunc::max {*}$arrivals_all] - [tcl::mathfunc::min {*}$arrivals_all]}]
puts [format "%-10s %-6s %-6s %6d %8s %8s %8.3f" all $mode $corner [llength $arrivals_all] "" "" $both]
if {$both > $max_skew} {
    puts [format "FAIL all/%s/%s/skew: %.3f ns over %.1f ns" $mode $corner $both $max_skew]
    incr failures
}
puts "largest leaf fanout: $largest_leaf sinks on $largest_net, at most $max_leaf"
if {$failures > 0} {
    puts "clock tree check: $failures failures"
    exit 1
}
puts "clock tree check passed ($mode, $corner)"

set_thread_count $::env(THREADS)
set build $::env(BUILD)
set reports $::env(REPORTS)
file mkdir $reports

# LIBERTY BY CORNER
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }

# Read the SDC and stop on any warning it raises, so that a constraint that
# matches nothing fails the stage instead of scrolling past.
proc read_constraints {sdc} {
    if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $sdc]} message]
    set text [utl::teeStringEnd]
    if {$failed} { utl::error FLW 1 "reading $sdc failed: $message" }
    set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$|^Warning: .*$} $text]
    if {$warnings > 0} { utl::error FLW 2 "$sdc raised $warnings warnings" }
}

# A net driven by a tie cell, directly or through buffers.
proc tied_off {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Stop where an endpoint is left unconstrained or a clock is missing. Until the
# chains are stitched, the scan data and enable pins of the swapped flops hang
# open, so those two pins alone are set aside and counted. The spare flops'
# clock pins are tied low until an ECO wires one to a leaf, so those are set
# aside and counted too. check_setup leaves out output ports, so each of those
# needs a timed path too, unless it is tied.
proc check_constraints {report stitched} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    set block [ord::get_db_block]
    set kept {}
    set scan_pins 0
    set spare_clocks 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)$} $line -> section]} {
            if {[string match unconstrained* $section] || [string match unclocked* $section]} continue
        }
        if {!$stitched && [regexp {^\s+\S+/(SCD|SCE)$} $line]} {
            incr scan_pins
            continue
        }
        if {[string match unclocked* $section] && [regexp {^\s+(spare_\S*_flop\d+)/CLK$} $line -> name]} {
            set flop [$block findInst $name]
            if {$flop ne "NULL" && [[$flop getMaster] getName] eq "sg13g2_sdfrbpq_1"
                && [tied_off [[$flop findITerm CLK] getNet]]} {
                incr spare_clocks
                continue
            }
        }
        if {[string trim $line] ne ""} { lappend kept $line }
    }
    set constants 0
    foreach port [all_outputs] {
        if {[tied_off [[$block findBTerm [get_full_name $port]] getNet]]} {
            incr constants
            continue
        }
        if {[llength [find_timing_paths -to $port -path_delay max]] == 0} {
            lappend kept "output [get_full_name $port] has no timed path"
        }
    }
    set channel [open $report w]
    puts $channel "scan pins set aside before stitching: $scan_pins"
    puts $channel "spare flop clock pins set aside: $spare_clocks"
    puts $channel "outputs tied to a constant: $constants"
    puts $channel [join $kept "\n"]
    close $channel
    puts "spare flop clock pins set aside: $spare_clocks"
    if {[llength $kept] > 0} { utl::error FLW 3 "check_setup found [llength $kept] problems, see $report" }
}

# Every supply pin must sit on its net. Cells added after the power grid get
# their pins from the global connections kept in the database.
proc check_supply_pins {} {
    global_connect
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} { utl::error FLW 10 "$unconnected supply pins are unconnected" }
}

# WIRE PARASITICS
# Per-layer and average wire resistance and capacitance are fitted to the
# sign-off extraction of a routed database (flow/fit_wire_rc.py, make wire_rc),
# one set for each corner.
source flow/wire_rc.tcl
proc set_wire_parasitics {{corners {slow fast}}} {
    foreach corner $corners { set_fitted_wire_rc $corner }
}

# Diodes in the block. repair_antennas can report success without inserting
# any, so a repair round counts them instead.
proc diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { incr count }
    }
    return $count
}

proc set_routing_limits {} {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
}

proc set_cell_limits {} {
    foreach pattern $::env(DONT_USE_PLACE) { set_dont_use [get_lib_cells $pattern] }
}

package require json

set stage $::env(CORRELATION_STAGE)
set folder $::env(REPORTS)/correlation
file mkdir $folder
set endpoint_count 100

# Worst setup path to one endpoint at the slow corner: slack, the sum of the
# wire delays along its data path and the largest slew on it, in ns.
proc path_figures {pin} {
    utl::redirectStringBegin
    report_checks -path_delay max -corner slow -format json -fields {slew cap} -to $pin
    set text [utl::redirectStringEnd]
    set checks [dict get [json::json2dict $text] checks]
    if {[llength $checks] == 0} { return {} }
    set check [lindex $checks 0]
    set wire 0.0
    set slew 0.0
    set previous ""
    foreach point [dict get $check source_path] {
        set arrival [dict get $point arrival]
        if {$previous ne "" && ![dict exists $point capacitance]} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set slew [expr {max($slew, [dict get $point slew])}]
        set previous $arrival
    }
    return [list [expr {[dict get $check slack] * 1e9}] [expr {$wire * 1e9}] [expr {$slew * 1e9}]]
}

proc find_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    return $pin
}

# TABLE
# The table is made last, in a session of its own, from what the stage
# sessions wrote. Differences are the flow's figure less the sign-off one, on
# the endpoints that both sessions found.
if {$stage eq "table"} {
    set stages {place grt route signoff}
    foreach name $stages {
        set channel [open $folder/$name.tsv]
        set figures($name) [dict create]
        foreach line [split [string trim [read $channel]] "\n"] {
            set fields [split $line "\t"]
            switch [lindex $fields 0] {
                source { set source($name) [lindex $fields 1] }
                wire { set wire($name) [lindex $fields 1] }
                wns { set wns($name) [lindex $fields 1] }
                tns { set tns($name) [lindex $fields 1] }
                endpoint {
                    if {[lindex $fields 2] ne "missing"} {
                        dict set figures($name) [lindex $fields 1] [lrange $fields 2 4]
                    }
                }
            }
        }
        close $channel
    }

    set channel [open $folder/endpoints.txt]
    set endpoints [split [string trim [read $channel]] "\n"]
    close $channel
    set lines {}
    lappend lines "Setup timing at the slow corner in the functional mode, the flow's parasitics against the sign-off extraction"
    lappend lines ""
    lappend lines "lineage: $::env(BUILD)"
    foreach name $stages { lappend lines [format "%-8s %s" $name $source($name)] }
    lappend lines "set_wire_parasitics at the slow corner (place and grt): $wire(place)"
    lappend lines ""
    lappend lines "The paths are the worst setup path to each of the [llength $endpoints] endpoints with the least sign-off slack."
    lappend lines "Wire delay is summed over the data path, and slew is the largest on it. Differences are flow less sign-off."
    lappend lines ""
    lappend lines [format "%-30s %10s %10s %10s %10s" "" {*}$stages]
    set rows [dict create]
    foreach name $stages {
        dict lappend rows "WNS (ns)" $wns($name)
        dict lappend rows "TNS (ns)" $tns($name)
        dict lappend rows "endpoints timed" [dict size $figures($name)]
        dict lappend rows "endpoints missing" [expr {[llength $endpoints] - [dict size $figures($name)]}]
        foreach {index label} {0 slack 1 "wire delay" 2 "max slew"} {
            set sum 0.0
            set difference_sum 0.0
            set largest 0.0
            set count 0
            dict for {endpoint values} $figures($name) {
                set sum [expr {$sum + [lindex $values $index]}]
                if {![dict exists $figures(signoff) $endpoint]} continue
                set difference [expr {[lindex $values $index] - [lindex [dict get $figures(signoff) $endpoint] $index]}]
                set difference_sum [expr {$difference_sum + $difference}]
                if {abs($difference) > abs($largest)} { set largest $difference }
                incr count
            }
            set size [dict size $figures($name)]
            set mean -
            if {$size > 0} { set mean [format %.3f [expr {$sum / $size}]] }
            set mean_difference -
            set largest_difference -
            if {$name ne "signoff" && $count > 0} {
                set mean_difference [format %+.3f [expr {$difference_sum / $count}]]
                set largest_difference [format %+.3f $largest]
            }
            dict lappend rows "$label, mean (ns)" $mean
            dict lappend rows "$label, mean difference" $mean_difference
            dict lappend rows "$label, largest difference" $largest_difference
        }
    }
    dict for {label values} $rows {
        lappend lines [format "%-30s %10s %10s %10s %10s" $label {*}$values]
    }

    # ENDPOINTS
    lappend lines ""
    lappend lines "Per endpoint (ns): slack, wire delay and max slew at each stage, in the order [join $stages {, }]"
    foreach endpoint $endpoints {
        set cells {}
        foreach index {0 1 2} {
            set group {}
            foreach name $stages {
                if {[dict exists $figures($name) $endpoint]} {
                    lappend group [format %.3f [lindex [dict get $figures($name) $endpoint] $index]]
                } else {
                    lappend group missing
                }
            }
            lappend cells [join $group " "]
        }
        lappend lines "$endpoint"
        lappend lines "    slack [lindex $cells 0] | wire [lindex $cells 1] | slew [lindex $cells 2]"
    }

    set text [join $lines "\n"]
    puts $text
    set channel [open $::env(CORRELATION_OUTPUT) w]
    puts $channel $text
    close $channel
    exit
}

source flow/common.tcl

# PARASITICS BY STAGE
# Each stage is timed as the flow timed it there. Placement has ideal clocks,
# the later stages propagate them from the built trees.
switch $stage {
    place {
        read_db $build/4_place.odb
        set_wire_parasitics
        read_constraints $::env(SDC)
        estimate_parasitics -placement
        set source "4_place.odb, estimate_parasitics -placement, ideal clocks"
    }
    grt {
        read_db $build/5_grt.odb
        set_wire_parasitics
        set_routing_limits
        set ::clock_tree_built 1
        read_constraints $::env(SDC)
        estimate_parasitics -global_routing
        set source "5_grt.odb, estimate_parasitics -global_routing on the stored routes"
    }
    route {
        # The flow's own extraction is written out and read back, because the
        # timer does not see the extracted values until then.
        read_db $build/5_route.odb
        set_wire_parasitics
        set ::clock_tree_built 1
        read_constraints $::env(SDC)
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $folder/route_flow.spef
        read_spef -corner slow $folder/route_flow.spef
        file delete $folder/route_flow.spef
        set source "5_route.odb, extract_parasitics with [file tail $::env(RCX_RULES)]"
    }
    signoff {
        set signoff_spef $::env(CORRELATION_SPEF)
        if {![file exists $signoff_spef]} { utl::error FLW 40 "$signoff_spef not found" }
        read_db $build/5_route.odb
        set ::clock_tree_built 1
        read_constraints $::env(SDC)
        read_spef -corner slow $signoff_spef
        set source "5_route.odb, $signoff_spef"
    }
    default {
        utl::error FLW 41 "unknown correlation stage $stage"
    }
}

# WORST ENDPOINTS
# The sign-off session picks the endpoints, every setup check at the slow
# corner counted, recovery and output delays too.
if {$stage eq "signoff"} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $endpoint_count \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    set channel [open $folder/endpoints.txt w]
    foreach entry [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]] {
        puts $channel [lindex $entry 0]
    }
    close $channel
}
if {![file exists $folder/endpoints.txt]} { utl::error FLW 42 "$folder/endpoints.txt not found, time the sign-off stage first" }
set channel [open $folder/endpoints.txt]
set endpoints [split [string trim [read $channel]] "\n"]
close $channel

# FIGURES
set channel [open $folder/$stage.tsv w]
puts $channel "source\t$source"
if {$stage in {place grt}} {
    set scene [sta::find_scene slow]
    puts $channel [format "wire\tsignal %.4f ohm/um %.4f fF/um, clock %.4f ohm/um %.4f fF/um" \
        [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}] \
        [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}
puts $channel "wns\t[format %.3f [worst_slack -max -corner slow]]"
puts $channel "tns\t[format %.3f [total_negative_slack -max -corner slow]]"
foreach name $endpoints {
    set pin [find_endpoint $name]
    set figures {}
    if {[llength $pin] > 0} { set figures [path_figures $pin] }
    if {[llength $figures] == 0} {
        puts $channel "endpoint\t$name\tmissing"
    } else {
        puts $channel "endpoint\t$name\t[join [lmap value $figures {format %.4f $value}] \t]"
    }
}
close $channel
puts "correlation: $stage timed, [llength $endpoints] endpoints written to $folder/$stage.tsv"

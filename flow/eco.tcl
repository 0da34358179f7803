source flow/common.tcl
read_db $build/5_route.odb
set_wire_parasitics
set_routing_limits
set_cell_limits
set ::clock_tree_built 1
read_constraints $::env(SDC)

# ROUTED TIMING
# Parasitics of the routed wires come from the sign-off command's extraction,
# one SPEF per corner (flow/eco.mk). Nets that the repair creates or changes
# fall back to the flow's estimates until they are routed below.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set timing $reports/5_eco_timing.txt
set channel [open $timing w]
proc eco_figures {channel when} {
    puts $channel "$when: setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
    puts $channel "$when: hold [format %.3f [worst_slack -min]] ns, tns [format %.3f [total_negative_slack -min]] ns"
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [utl::teeStringEnd]
    puts $channel "$when: [regexp -all -line {\(VIOLATED\)} $text] slew, capacitance or fanout violations"
    flush $channel
}
eco_figures $channel "routed"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_eco_paths_before.txt

# REPAIR
# Every instance placed now is locked, so only new and resized cells move
# when the new ones are legalized.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# SRAM OUTPUTS
# A_DOUT allows 64 fF, and its nets run from the macro's edge to registers up to
# 300 um away; repair_design leaves macro drivers alone. Each connected SRAM
# output gets a buffer at its pin, legalized below with the other new cells.
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set box [$iterm getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(ECO_MACRO_OUT_BUFFER) -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name sram_out_$sram_buffers -net_name sram_out_${sram_buffers}_net
        incr sram_buffers
    }
}
puts "eco: $sram_buffers SRAM outputs buffered"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -max_utilization 90
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_passes 100

# As after the tree, scan_en is lifted for hold, so that chain hops that only
# the shift mode times are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
eco_figures $channel "repaired, changed nets estimated"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/5_eco_hold_paths.txt
close $channel

set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: $added cells added, $resized resized"
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# Buffers inserted on routed nets leave split wires with diagonal jogs, which
# the detailed router refuses (DRT-1010). Every signal wire is dropped and the
# router runs again on the kept guides.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "eco: wires dropped on $dropped nets"
global_route -end_incremental
set route_args [list -output_drc $reports/5_eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    if {![repair_antennas -ratio_margin 10]} break
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_eco_antennas.txt
write_db $build/5_eco.odb
puts [read [open $timing]]

source flow/common.tcl
read_db $build/$::env(ECO_INPUT).odb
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
set timing $reports/$::env(ECO_OUTPUT)_timing.txt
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
    -fields {slew cap fanout} -digits 3 > $reports/$::env(ECO_OUTPUT)_paths_before.txt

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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || $::env(ECO_ROUND) > 1} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(ECO_MACRO_OUT_BUFFER) -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name sram_out_$sram_buffers -net_name sram_out_${sram_buffers}_net
        incr sram_buffers
    }
}
puts "eco: $sram_buffers SRAM outputs buffered"

# SRAM INPUTS
# A data bit reaches both halves of a macro's word through pins up to 700 um
# apart along its edge, and repair_design, seeing the sign-off parasitics of
# such a net, placed its buffers on the estimate and left the pins' slew over
# the macro's 0.595 ns. Every connected SRAM input whose slew passes
# ECO_MACRO_IN_SLEW gets a buffer of its own at the pin, before repair_design.
set slow_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [tied_off [$iterm getNet]]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $::env(ECO_MACRO_IN_SLEW)} { lappend slow_inputs [list $iterm $pin] }
    }
}
set sram_inputs 0
foreach entry $slow_inputs {
    lassign $entry iterm pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name sram_in_$::env(ECO_ROUND)_$sram_inputs
    insert_buffer -buffer_cell $::env(ECO_MACRO_OUT_BUFFER) -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    incr sram_inputs
}
puts "eco: $sram_inputs SRAM inputs over $::env(ECO_MACRO_IN_SLEW) ns buffered"

# DRIVERS OVER THEIR CAPACITANCE LIMIT
# repair_design times the nets here on wire-load models (EST-0027), so it does
# not see the routed load that the SPEF gives: one run kept a scan flop's
# output at 303 fF against its 300 fF limit through both rounds. Each standard
# cell's output that the sign-off parasitics put over its limit, clock nets
# aside, gets a buffer at its pin that drives the whole net.
utl::teeStringBegin
report_check_types -max_capacitance -violators
set text [utl::teeStringEnd]
set cap_buffers 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        puts "eco: $name over its capacitance limit, left (clock or unconnected)"
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer cap_$::env(ECO_ROUND)_$cap_buffers
    insert_buffer -buffer_cell $::env(ECO_MACRO_OUT_BUFFER) -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
    incr cap_buffers
}
puts "eco: $cap_buffers outputs over their capacitance limit buffered"

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -max_utilization 90
set_case_analysis 0 [get_ports scan_en]

# In the third round rebuffering stopped on a net that the second round had
# rerouted (RSZ-0074, a global route reaching 1 of its 6 pins), so rounds after
# the second resize and swap only.
set setup_args [list -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_passes 100]
if {$::env(ECO_ROUND) > 2} { lappend setup_args -skip_buffering }
repair_timing -setup {*}$setup_args

# As after the tree, scan_en is lifted for hold, so that chain hops that only
# the shift mode times are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

# MACRO PIN DIODES
# After the last repair of the round, a diode beside each macro input whose
# net the buffers above changed, and beside each gate on a macro output: in
# the first round, the buffers at the SRAM outputs (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
insert_macro_diodes eco$::env(ECO_ROUND) $::env(MACRO_DIODE_REACH) {input driven}
eco_figures $channel "repaired, changed nets estimated"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/$::env(ECO_OUTPUT)_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/$::env(ECO_OUTPUT)_hold_paths.txt
close $channel

set added 0
set resized 0
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } else {
        $inst setPlacementStatus LOCKED
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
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
report_macro_diodes $reports/$::env(ECO_OUTPUT)_macro_diodes.txt $::env(MACRO_DIODE_REACH) {input driven}

# REROUTE
# Only the nets on new and resized cells lose their wires. A buffer placed on a
# routed net leaves split wires with diagonal jogs, which the detailed router
# refuses (DRT-1010), so both halves are among them.
proc drop_wires {names} {
    set dropped 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    return $dropped
}
puts "eco: wires dropped on [drop_wires [dict keys $touched]] nets"
global_route -end_incremental
if {[dict size $touched] == 0} {
    write_db $build/$::env(ECO_OUTPUT).odb
    exit
}

# The router can stop on a pin without an access point on a net that was not
# touched (DRT-1231). That instance's nets are dropped too and the router
# runs again, and after three such stops every signal net is dropped.
set route_args [list -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
proc route_eco {route_args} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} return
        puts "eco: detailed_route stopped: $message"
        if {$attempt == 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> name]} {
            utl::error FLW 20 "eco: detailed_route failed: $message"
        }
        set names {}
        if {$attempt < 2} {
            foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
            }
        } else {
            foreach net [[ord::get_db_block] getNets] { lappend names [$net getName] }
        }
        puts "eco: wires dropped on [drop_wires $names] more nets"
    }
}
route_eco $route_args
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    set diodes [diode_count]
    repair_antennas -ratio_margin 10
    if {[diode_count] == $diodes} break
    route_eco $route_args
}
check_antennas -report_file $reports/$::env(ECO_OUTPUT)_antennas.txt
write_db $build/$::env(ECO_OUTPUT).odb
puts [read [open $timing]]

source flow/common.tcl
read_db $::env(ECO_START)
set_wire_parasitics
set_routing_limits
set_cell_limits
set ::clock_tree_built 1
read_constraints $::env(SDC)

# START TIMING
# Release 1.1's wires carry the sign-off command's extraction of its final
# database. Nets made or changed below fall back to the flow's estimates until
# they are routed.
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_checks -path_delay max -corner slow -from [get_ports evt_start] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $reports/eco1_evt_start_before.txt
report_checks -path_delay max -corner slow -digits 3 > $reports/eco1_worst_before.txt

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_nets {}
foreach net [$block getNets] { lappend old_nets [$net getName] }
global_route -start_incremental

# EDIT HELPERS
set edit_log [open $reports/eco1_edit.txt w]
set new_cells {}
set touched {}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 30 "eco1: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { utl::error FLW 31 "eco1: no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 32 "eco1: [$inst getName]/$pin is open" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    utl::error FLW 33 "eco1: net [$net getName] has no cell driver"
}

proc touch {net} {
    dict set ::touched [$net getName] 1
}

# A new cell and its output net; inputs are {pin net} pairs.
proc add_cell {master name inputs output_pin {net_name ""}} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
        touch $net
    }
    if {$net_name eq ""} { set net_name ${name}_net }
    set out [odb::dbNet_create $block $net_name]
    [$cell findITerm $output_pin] connect $out
    touch $out
    lappend ::new_cells $cell
    puts $::edit_log "add $master $name: [join [lmap {pin net} $inputs {format %s=%s $pin [$net getName]}] {, }] -> $output_pin=$net_name"
    return $out
}

# Moves one input pin of an existing cell to another net.
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $old
    touch $net
    puts $::edit_log "reconnect [$inst getName]/$pin: [$old getName] -> [$net getName]"
}

# The copy of a buffered net whose driver lies nearest a point.
proc nearest_copy {net x y} {
    set best $net
    set best_distance 1e30
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        lassign [[driver_of $current] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $current
            set best_distance $distance
        }
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $best
}

# A net of 1.1 that already drives the fanout limit of 8 can't take a new
# load. Its scan-data load and the new one then share a new buffer, so the
# net keeps 8 loads and only a scan hop gains a gate.
set taps 0
proc tap {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 8} { return $net }
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "SCD"} continue
        set name eco1_tap_$::taps
        incr ::taps
        set copy [add_cell sg13g2_buf_1 $name [list A $net] X]
        reconnect [$iterm getInst] SCD $copy
        return $copy
    }
    utl::error FLW 41 "eco1: [$net getName] is at the fanout limit and has no scan-data load"
}

# THE REQUEST DECODE (u_axil)
# request_word is tbl_addr[15:2], request_strobe tbl_wstrb and request_write
# tbl_write. Both clears and the new OKAY follow execute, core_clear_n and
# request_write, as register_write does.
set execute [find_net u_axil/execute]
lassign [[driver_of $execute] getLocation] ex ey
set core_clear [nearest_copy [find_net core_clear_n] $ex $ey]
proc address {bit} { return [tap [find_net "tbl_addr\\\[$bit\\\]"]] }
proc strobe {bit} { return [tap [find_net "tbl_wstrb\\\[$bit\\\]"]] }

set high_a [add_cell sg13g2_nor4_1 eco1_word_high_a [list A [address 15] B [address 14] C [address 13] D [address 12]] Y]
set high_b [add_cell sg13g2_nor4_1 eco1_word_high_b [list A [address 11] B [address 10] C [address 9] D [address 8]] Y]
set high_c [add_cell sg13g2_nor2_1 eco1_word_high_c [list A [address 7] B [address 6]] Y]
set word_high [add_cell sg13g2_and3_1 eco1_word_high [list A $high_a B $high_b C $high_c] X]
set low_seven [add_cell sg13g2_and4_1 eco1_word_low_seven [list A [address 4] B [address 3] C [address 2] D $word_high] X]
set event_info [add_cell sg13g2_nor2b_1 eco1_word_event_info [list A [address 5] B_N $low_seven] Y]
set low_zero [add_cell sg13g2_nor3_1 eco1_word_low_zero [list A [address 4] B [address 3] C [address 2]] Y]
set hit_drops [add_cell sg13g2_and3_1 eco1_word_hit_drops [list A [address 5] B $low_zero C $word_high] X]
set counter_write [add_cell sg13g2_and3_1 eco1_counter_write [list A [tap $execute] B [tap [find_net tbl_write]] \
    C [tap $core_clear]] X]
set strobe_high [add_cell sg13g2_or2_1 eco1_strobe_high [list A [strobe 2] B [strobe 3]] X]
set strobe_low [add_cell sg13g2_or2_1 eco1_strobe_low [list A [strobe 0] B [strobe 1]] X]
set ignored_clear [add_cell sg13g2_and3_1 eco1_ignored_starts_clear [list A $counter_write B $event_info C $strobe_high] X \
    ignored_starts_clear]
set drops_clear [add_cell sg13g2_and3_1 eco1_hit_drops_clear [list A $counter_write B $hit_drops C $strobe_low] X \
    hit_drops_clear]

# RESPONSE
# A write to either counter register that the core can take answers OKAY.
# The table's own answer takes the response while tbl_req is high.
set response [find_inst {u_axil/s_axil_bresp\[1\]$_SDFFE_PN0P_}]
set counter_word [add_cell sg13g2_or2_1 eco1_counter_word [list A $event_info B $hit_drops] X]
set counter_error [add_cell sg13g2_nand3b_1 eco1_counter_error \
    [list A_N [tap [find_net tbl_req]] B $counter_write C $counter_word] Y]
set response_error [add_cell sg13g2_and2_1 eco1_response_error [list A $counter_error B [pin_net $response D]] X]
reconnect $response D $response_error

# IGNORED STARTS (u_sequencer)
# The clear joins busy at the event gate's OR, so the path from evt_start to
# the gate keeps its one gate. Each counter bit loads 0 while the clear is high.
set event_gate [find_inst u_core/u_sequencer/u_gate_event.u_cell]
set enable [driver_of [pin_net $event_gate GATE]]
set busy [find_net status_busy]
set busy_pin ""
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $busy} { set busy_pin [[$iterm getMTerm] getName] }
}
if {[[$enable getMaster] getName] ne "sg13g2_or2_1" || $busy_pin eq ""} {
    utl::error FLW 34 "eco1: the event gate's enable is not an OR of status_busy"
}
set busy_or_clear [add_cell sg13g2_or2_1 eco1_event_gate_busy [list A $busy B $ignored_clear] X]
reconnect $enable $busy_pin $busy_or_clear
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [driver_of [find_net "status_ignored_starts\\\[$bit\\\]"]]
    set next [add_cell sg13g2_nor2b_1 eco1_ignored_starts_$bit [list A $ignored_clear B_N [pin_net $flop D]] Y]
    reconnect $flop D $next
}

# HIT DROPS (u_hit_path)
set hit_gate [find_inst u_core/u_hit_path/u_hit_gate.u_cell]
set hit_enable [add_cell sg13g2_or2_1 eco1_hit_gate_enable [list A [pin_net $hit_gate GATE] B $drops_clear] X]
reconnect $hit_gate GATE $hit_enable
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [driver_of [find_net "status_hit_drops\\\[$bit\\\]"]]
    set next [add_cell sg13g2_nor2b_1 eco1_hit_drops_$bit [list A $drops_clear B_N [pin_net $flop D]] Y]
    reconnect $flop D $next
}

# STATUS CLEAR (u_sequencer)
# interval_clear_seen holds the clear from the last clk edge, so the sticky
# bit clears on the first edge of the two only. It is a scan flop on the sticky
# bit's own leaf, and follows the sticky bit in its chain. Its D takes the
# clear after the hold buffer that already serves the sticky bit.
set sticky [driver_of [find_net status_interval_error]]
set sticky_next [driver_of [pin_net $sticky D]]
if {[[$sticky_next getMaster] getName] ne "sg13g2_a21o_1" || [pin_net $sticky_next A1] ne [find_net status_interval_error]} {
    utl::error FLW 35 "eco1: the sticky bit's next state is not (sticky & A2) | set"
}
set not_clear [pin_net $sticky_next A2]
set inverter [driver_of $not_clear]
if {[[$inverter getMaster] getName] ne "sg13g2_inv_1"} {
    utl::error FLW 36 "eco1: the sticky bit's clear term is not an inverted clear"
}
set clear_delayed [pin_net $inverter A]
set seen_name {u_core/u_sequencer/interval_clear_seen$_DFF_PN0_}
set seen [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $seen_name]
set seen_q [odb::dbNet_create $block u_core/u_sequencer/interval_clear_seen]
foreach {pin net} [list D $clear_delayed CLK [pin_net $sticky CLK] RESET_B [pin_net $sticky RESET_B] \
    SCE [pin_net $sticky SCE] SCD [find_net status_interval_error]] {
    [$seen findITerm $pin] connect $net
    touch $net
}
[$seen findITerm Q] connect $seen_q
touch $seen_q
lappend new_cells $seen
puts $edit_log "add sg13g2_sdfrbpq_1 $seen_name: D=[$clear_delayed getName], CLK=[[pin_net $sticky CLK] getName],\
 RESET_B=[[pin_net $sticky RESET_B] getName], SCE=[[pin_net $sticky SCE] getName], SCD=status_interval_error -> Q=[$seen_q getName]"
set chain_next {}
foreach iterm [[find_net status_interval_error] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $seen} { lappend chain_next [$iterm getInst] }
}
foreach inst $chain_next { reconnect $inst SCD $seen_q }
set clear_held [add_cell sg13g2_or2_1 eco1_interval_clear_held [list A $not_clear B $seen_q] X]
reconnect $sticky_next A2 $clear_held
close $edit_log

# PLACEMENT
# A new cell that drives cells of release 1.1 goes beside them; one that drives
# only new cells goes beside the cells that feed it, so that the new nets, not
# 1.1's, carry the distance. Fill is taken out around each new cell so that
# the legalizer finds sites there, and every other cell is locked meanwhile.
set new_names {}
foreach cell $new_cells { dict set new_names [$cell getName] 1 }
proc centre {points} {
    set n [expr {[llength $points] / 2}]
    set x 0
    set y 0
    foreach {px py} $points {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    return [list [expr {round($x / $n)}] [expr {round($y / $n)}]]
}
proc neighbours {cell kind} {
    set points {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] eq "CLOCK"} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $cell} continue
            set is_new [dict exists $::new_names [$inst getName]]
            if {$kind eq "old_loads" && (!$output || $is_new)} continue
            if {$kind eq "old_drivers" && ($output || $is_new || ![$other isOutputSignal])} continue
            if {$kind eq "placed" && !($is_new && [dict exists $::placed [$inst getName]])} continue
            lappend points {*}[$inst getLocation]
        }
    }
    return $points
}
set placed {}
foreach cell $new_cells {
    set points [neighbours $cell old_loads]
    if {[$cell getName] eq $seen_name} { set points [$sticky getLocation] }
    if {[llength $points] == 0} { set points [neighbours $cell old_drivers] }
    if {[llength $points] == 0} continue
    $cell setLocation {*}[centre $points]
    $cell setPlacementStatus PLACED
    dict set placed [$cell getName] 1
}
while {[dict size $placed] < [llength $new_cells]} {
    set progress 0
    foreach cell $new_cells {
        if {[dict exists $placed [$cell getName]]} continue
        set points [neighbours $cell placed]
        if {[llength $points] == 0} continue
        $cell setLocation {*}[centre $points]
        $cell setPlacementStatus PLACED
        dict set placed [$cell getName] 1
        incr progress
    }
    if {$progress == 0} { utl::error FLW 39 "eco1: new cells with no placed neighbour" }
}

set fill_log [open $reports/eco1_fill_removed.txt w]
proc clear_fill {cells} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set windows {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        lappend windows [expr {$x - 15 * $dbu}] [expr {$y - 8 * $dbu}] [expr {$x + 15 * $dbu}] [expr {$y + 8 * $dbu}]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fx fy
        foreach {x0 y0 x1 y1} $windows {
            if {$fx >= $x0 && $fx <= $x1 && $fy >= $y0 && $fy <= $y1} {
                puts $::fill_log [$inst getName]
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Legalizes the given cells with every other cell locked.
proc legalize {cells} {
    set moving {}
    foreach cell $cells { dict set moving [$cell getName] 1 }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst isFixed]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    global_connect
}

set removed_fill [clear_fill $new_cells]
puts "eco1: [llength $new_cells] cells added, $removed_fill fill cells removed around them"
legalize $new_cells

# REPAIR
# Only the new nets may change. Every net of release 1.1 is held with
# dont_touch, the touched ones too, so repair buffers the clears and their
# decode alone; a resized cell of 1.1 stops the run below. The new nets are
# timed on placement estimates with the fitted wire model.
set held_nets {}
foreach name $old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco1: [llength $held_nets] nets of release 1.1 held"
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -max_utilization 90
set_case_analysis 0 [get_ports scan_en]

set through {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend through [$inst getName] }
}
set paths [find_timing_paths -path_delay max -through [get_cells $through] -sort_by_slack -group_path_count 1]
set new_setup [get_property [lindex $paths 0] slack]
puts "eco1: worst setup slack through the new logic [format %.3f $new_setup] ns"
if {$new_setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -max_passes 100
}
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets { $net setDoNotTouch 0 }

set through {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend through [$inst getName] }
}
report_checks -path_delay max -corner slow -through [get_cells $through] -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/eco1_new_logic_setup.txt
report_checks -path_delay min -corner fast -through [get_cells $through] -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $reports/eco1_new_logic_hold.txt
report_checks -path_delay max -corner slow -from [get_ports evt_start] -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $reports/eco1_evt_start_after.txt

# New cells from repair are legalized like the edit's.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { touch [$iterm getNet] }
        }
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        utl::error FLW 37 "eco1: $name was resized"
    }
}
set repair_cells {}
foreach inst $added {
    if {[lsearch -exact $new_cells $inst] < 0} { lappend repair_cells $inst }
}
puts "eco1: [llength $repair_cells] cells from repair, [clear_fill $repair_cells] more fill cells removed"
close $fill_log
legalize $added

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
puts "eco1: [llength $added] cells added in all, $moved start cells moved"
if {$moved > 0} { utl::error FLW 38 "eco1: $moved start cells moved" }

# REROUTE
# Only the touched nets lose their wires.
set dropped 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
set nets_log [open $reports/eco1_nets_rerouted.txt w]
puts $nets_log [join [lsort [dict keys $touched]] "\n"]
close $nets_log
puts "eco1: [dict size $touched] nets touched, wires dropped on $dropped"
global_route -end_incremental

set route_args [list -output_drc $reports/eco1_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    set diodes [diode_count]
    repair_antennas -ratio_margin 10
    if {[diode_count] == $diodes} break
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco1_antennas.txt

# The antenna repair places its diodes itself, so the start cells are counted
# again before the database is written.
set moved 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr added }
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
puts "eco1: $added cells added after antenna repair, $moved start cells moved"
if {$moved > 0} { utl::error FLW 40 "eco1: $moved start cells moved" }
write_db $build/5_eco.odb

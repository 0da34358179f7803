proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_segments: $name is not set" }
    return $::env($name)
}

proc input_file {path} {
    if {![file isfile $path]} { error "clock_segments: no file $path" }
    return $path
}

set odb_file [input_file [setting SEGMENTS_ODB]]
set spef_file [input_file [setting SEGMENTS_SPEF]]
set mode [setting SEGMENTS_MODE]
set corner [setting SEGMENTS_CORNER]
set output [setting SEGMENTS_OUTPUT]
if {$mode ni {func shift}} { error "clock_segments: mode $mode is neither func nor shift" }
if {$corner ni {slow fast typ}} { error "clock_segments: corner $corner is not slow, fast or typ" }
if {$corner eq "typ"} { set saif_file [input_file [setting SEGMENTS_SAIF]] }

# LIBERTY
# Timing reads the cell library that the sign-off times with. Power reads the
# kit's typical views, as the power runs do, so its sums meet their clock figure.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set views [dict get {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
} $corner]
set libraries [list [expr {$corner eq "typ" ? "$kit/sg13g2_stdcell/lib" : $platform}]/sg13g2_[lindex $views 0].lib]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/${macro}_[lindex $views 1].lib
}
foreach library $libraries { read_liberty [input_file $library] }
read_db $odb_file

# PARASITICS
set channel [open $spef_file]
set header [read $channel 2000]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { error "clock_segments: no DIVIDER in $spef_file" }
sta::set_path_divider $divider
read_spef $spef_file
sta::set_path_divider /
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^\s+\S}]

# CONSTRAINTS
# The power runs read the functional SDC with ideal clocks, and so does the power
# session here. Timing propagates the clocks as the sign-off does.
set sdc [dict get {func constraints/wfc_func.sdc shift constraints/wfc_shift.sdc} $mode]
if {$corner eq "typ"} {
    if {$mode ne "func"} { error "clock_segments: power is taken in func mode only" }
} else {
    set ::clock_tree_built 1
}
read_sdc [input_file $sdc]

# CLOCK NETWORK WALK
# Every load on the clock nets is a known tree cell or a register or SRAM clock
# pin. Anything else stops the script, because it would fall into no segment.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] { dict set register_pins [get_full_name $pin] 1 }

proc cell_kind {inst port} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ${port}_trunk_* $name] && [string match sg13g2_buf_* $master]} { return trunk }
    if {[string match clock_tree_* $name] && [string match sg13g2_buf_* $master]} { return tree }
    if {[string match clock_pad_* $name] && [string match sg13g2_buf_* $master]} { return pad }
    if {$master eq "sg13g2_slgcp_1"} { return gate }
    return sink
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "clock_segments: [$inst getName] drives no net"
}

proc sta_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Each sink keeps its path as a list of {instance input-pin} from the port down.
set sinks {}
set cells [dict create]
set diodes 0
foreach port {clk aclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "clock_segments: no port $port" }
    set stack [list [list [$bterm getNet] {}]]
    while {[llength $stack]} {
        set stack [lassign $stack entry]
        lassign $entry net path
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            # An antenna diode on a tree net is a load of that net, not a sink.
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
                continue
            }
            set kind [cell_kind $inst $port]
            if {$kind eq "sink"} {
                set name [string map {\\ {}} [sta_name $iterm]]
                set pin [get_pins -quiet [sta_name $iterm]]
                if {$pin eq ""} { error "clock_segments: no timing pin for $name" }
                if {![dict exists $register_pins [get_full_name $pin]] && ![[$inst getMaster] isBlock]} {
                    error "clock_segments: $name on the $port tree is neither a tree cell nor a clock pin"
                }
                lappend sinks [list $port $iterm $path]
                continue
            }
            set step [list $inst $iterm]
            dict set cells $inst [list $port $kind [concat $path [list $step]]]
            lappend stack [list [[output_of $inst] getNet] [concat $path [list $step]]]
        }
    }
}

# Every net of the clock network must have its extracted parasitics.
set drivers {clk 1 aclk 1}
dict for {inst entry} $cells { dict set drivers [string map {\\ {}} [sta_name [output_of $inst]]] 1 }
foreach line $unannotated {
    set driver [string trim $line]
    if {[dict exists $drivers $driver]} { error "clock_segments: no parasitics for the net of $driver" }
}

# SEGMENT OF EACH CELL
# A gate's level is the number of gates above it, and a tree buffer belongs to
# the level of the last gate above it (none: the mouth). A tree buffer whose
# stage ends at a sink, directly or through pads, is a leaf buffer. A pad sits
# in the segment of the cell that drives its chain, and its place against the
# gates tells whether it still toggles while they are closed.
proc kind_of {inst} { lindex [dict get $::cells $inst] 1 }

set leaf_buffers [dict create]
foreach sink $sinks {
    set last_buffer ""
    foreach step [lindex $sink 2] {
        set kind [kind_of [lindex $step 0]]
        if {$kind eq "tree"} { set last_buffer [lindex $step 0] }
        if {$kind ni {pad tree}} { set last_buffer "" }
    }
    if {$last_buffer ne ""} { dict set leaf_buffers $last_buffer 1 }
}
set gated_below [dict create]
set trunk_below [dict create]
dict for {inst entry} $cells {
    foreach step [lrange [lindex $entry 2] 0 end-1] {
        if {[kind_of $inst] eq "gate"} { dict set gated_below [lindex $step 0] 1 }
        if {[kind_of $inst] eq "trunk"} { dict set trunk_below [lindex $step 0] 1 }
    }
}

set context [dict create]
dict for {inst entry} $cells {
    lassign $entry port kind path
    set above 0
    foreach step [lrange $path 0 end-1] { if {[kind_of [lindex $step 0]] eq "gate"} { incr above } }
    switch $kind {
        trunk { dict set context $inst trunk }
        gate {
            if {$above > 1} { error "clock_segments: [$inst getName] is a third-level gate" }
            dict set context $inst [lindex {gate1 gate2} $above]
        }
        tree { dict set context $inst [lindex {mouth gate1 gate2} $above] }
        pad {
            set gated [dict exists $gated_below $inst]
            dict set places $inst [lindex [expr {$above == 0 ? {free_running above_gate} : {below_gates between_gates}}] $gated]
        }
    }
}

# Segment of the wire that a cell drives, which is where a pad chain on it sits.
proc wire_segment {inst} {
    if {$inst eq ""} { return port }
    set kind [kind_of $inst]
    if {$kind eq "trunk" && ![dict exists $::trunk_below $inst]} { return mouth }
    if {$kind eq "tree" && [dict exists $::leaf_buffers $inst]} { return leaf }
    return [dict get $::context $inst]
}

set segments {port trunk mouth gate1 gate2 leaf pads}
set segment_cells [dict create]
foreach segment $segments { dict set segment_cells $segment {} }
set mixed 0
dict for {inst entry} $cells {
    lassign $entry port kind path
    if {$kind eq "pad"} {
        set driver ""
        foreach step [lreverse [lrange $path 0 end-1]] {
            if {[kind_of [lindex $step 0]] ne "pad"} { set driver [lindex $step 0]; break }
        }
        dict set hosts $inst [wire_segment $driver]
        dict lappend segment_cells pads $inst
    } elseif {$kind eq "tree" && [dict exists $leaf_buffers $inst]} {
        foreach iterm [[[output_of $inst] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $cells $load] && [kind_of $load] ne "pad"} { incr mixed; break }
        }
        dict lappend segment_cells leaf $inst
    } else {
        dict lappend segment_cells [dict get $context $inst] $inst
    }
}

set segment_titles {port "clock port" trunk trunk mouth mouth gate1 "level-1 gate" gate2 "level-2 gate"
    leaf leaf pads "balancing pads"}
set pad_places {above_gate free_running between_gates below_gates}
set place_titles {above_gate "above a level-1 gate" free_running "above free-running sinks only"
    between_gates "between level-1 and level-2 gates" below_gates "below the last gate"}

# Pad chains by the segment they sit in and their place against the gates.
proc pad_groups {} {
    set groups [dict create]
    foreach inst [dict get $::segment_cells pads] {
        set key [list [dict get $::hosts $inst] [dict get $::places $inst]]
        dict lappend groups $key $inst
    }
    set ordered {}
    foreach segment $::segments {
        foreach place $::pad_places {
            if {[dict exists $groups [list $segment $place]]} { lappend ordered [list $segment $place] [dict get $groups [list $segment $place]] }
        }
    }
    return $ordered
}

# REPORT HELPERS
set lines [list "database $odb_file" "parasitics $spef_file" "liberty [join $libraries {, }]" \
    "constraints $sdc (mode $mode, corner $corner)" ""]

proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    set numeric [lrepeat [llength $header] 1]
    foreach row $rows {
        set index 0
        foreach cell $row {
            if {[string length $cell] > [lindex $widths $index]} { lset widths $index [string length $cell] }
            if {![regexp {^(-|[-\d.]+%?)?$} $cell]} { lset numeric $index 0 }
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set text [list $rule]
    foreach row [list $header {*}$rows] {
        set cells {}
        foreach cell $row width $widths right $numeric {
            lappend cells [format [expr {$right ? "%${width}s" : "%-${width}s"}] $cell]
        }
        lappend text [string trimright [join $cells "  "]]
        if {$row eq $header} { lappend text $rule }
    }
    lappend text $rule ""
    lappend ::lines {*}$text
}

# CELLS AND AREA BY SEGMENT
set rows {}
foreach segment [lrange $segments 1 end] {
    set gates 0
    set buffers 0
    set area 0.0
    foreach inst [dict get $segment_cells $segment] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[kind_of $inst] eq "gate"} { incr gates } else { incr buffers }
    }
    lappend rows [list [dict get $segment_titles $segment] [expr {$gates + $buffers}] $gates $buffers [format %.1f $area]]
}
lappend lines "Clock cells by segment, both trees" ""
table {segment cells gates buffers "area (um2)"} $rows
set rows {}
foreach {key insts} [pad_groups] {
    set chains 0
    foreach inst $insts {
        set parent [lindex [dict get $cells $inst] 2 end-1 0]
        if {$parent eq "" || [kind_of $parent] ne "pad"} { incr chains }
    }
    lappend rows [list [dict get $segment_titles [lindex $key 0]] [dict get $place_titles [lindex $key 1]] $chains [llength $insts]]
}
lappend lines "Balancing pads by the segment they sit in" ""
table {segment place chains cells} $rows
set above_gates 0
foreach inst [dict get $segment_cells pads] {
    if {[dict get $places $inst] in {above_gate free_running}} { incr above_gates }
}
lappend lines [format "Pads above every gate %d, below a level-1 gate %d." $above_gates \
    [expr {[llength [dict get $segment_cells pads]] - $above_gates}]]
lappend lines "$mixed leaf buffers also drive tree cells, so their delay counts as leaf only on the paths to their own sinks." ""

if {$corner ne "typ"} {
    # ARRIVALS
    proc arrival {pin_name} {
        if {[dict exists $::arrivals $pin_name]} { return [dict get $::arrivals $pin_name] }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
        if {$pin eq ""} { error "clock_segments: no timing pin $pin_name" }
        set value [get_property $pin arrival_max_rise]
        if {$value eq "" || $value == 0.0} { error "clock_segments: no clock arrival at $pin_name" }
        dict set ::arrivals $pin_name $value
        return $value
    }
    set arrivals [dict create]

    # Pieces of one path as {cell master segment host from-arrival to-arrival}.
    # A piece is a cell with the wire it drives. The wire from the last trunk
    # buffer is the mouth net, so it goes with the mouth.
    proc pieces {port path sink_iterm} {
        set pieces {}
        set from 0.0
        set to [arrival [sta_name [lindex $path 0 1]]]
        lappend pieces [list port "" port "" $from $to]
        set count [llength $path]
        for {set index 0} {$index < $count} {incr index} {
            set inst [lindex $path $index 0]
            set from $to
            if {$index + 1 < $count} {
                set to [arrival [sta_name [lindex $path [expr {$index + 1}] 1]]]
            } else {
                set to [arrival [sta_name $sink_iterm]]
            }
            set label [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]]
            set kind [kind_of $inst]
            set below [lmap step [lrange $path [expr {$index + 1}] end] { kind_of [lindex $step 0] }]
            if {$kind eq "pad"} {
                lappend pieces [list {*}$label pads [dict get $::hosts $inst] $from $to]
            } elseif {$kind eq "trunk" && ![dict exists $::trunk_below $inst]} {
                set mouth [arrival [sta_name [output_of $inst]]]
                lappend pieces [list {*}$label trunk "" $from $mouth] [list "mouth net" "" mouth "" $mouth $to]
            } elseif {$kind eq "tree" && [lsearch -exact -not $below pad] < 0} {
                lappend pieces [list {*}$label leaf "" $from $to]
            } else {
                lappend pieces [list {*}$label [dict get $::context $inst] "" $from $to]
            }
        }
        return $pieces
    }

    proc figure {values key} {
        if {![dict exists $values $key]} { return - }
        return [format %.3f [dict get $values $key]]
    }

    # SINKS BY CLOCK
    set picked {}
    set counts {}
    foreach port {clk aclk} {
        set timed {}
        foreach sink $sinks {
            lassign $sink sink_port iterm path
            if {$sink_port ne $port} continue
            set gates [llength [lsearch -all [lmap step $path { kind_of [lindex $step 0] }] gate]]
            lappend timed [list [arrival [sta_name $iterm]] $gates $iterm $path]
        }
        if {[llength $timed] == 0} { error "clock_segments: no sink on $port" }
        set timed [lsort -real -index 0 $timed]
        set clock "[join [get_name [get_property [get_pins [sta_name [lindex $timed end 2]]] clocks]] +] ($port)"
        lappend picked [list $port $clock "latest" [lindex $timed end]]
        lappend picked [list $port $clock "median" [lindex $timed [expr {([llength $timed] - 1) / 2}]]]
        foreach {gates title} {0 "latest free-running" 1 "latest behind one gate" 2 "latest behind two gates"} {
            set group [lsearch -all -inline -index 1 -integer $timed $gates]
            if {[llength $group]} { lappend picked [list $port $clock $title [lindex $group end]] }
        }
        lappend counts "$port [llength $timed] sinks"
    }

    # INSERTION BY SEGMENT
    # A pad chain's delay goes to the pads column, and the end of the segment
    # that holds the chain moves with it.
    set delay_rows {}
    set end_rows {}
    set sink_rows {}
    set details {}
    foreach choice $picked {
        lassign $choice port clock title timed
        lassign $timed latest gates iterm path
        set pieces [pieces $port $path $iterm]
        set delays [dict create]
        set ends [dict create]
        set pad_delays [dict create]
        foreach piece $pieces {
            lassign $piece label master segment host from to
            dict set delays $segment [expr {([dict exists $delays $segment] ? [dict get $delays $segment] : 0.0) + $to - $from}]
            dict set ends [expr {$segment eq "pads" ? $host : $segment}] $to
            if {$segment eq "pads"} {
                dict set pad_delays $host [expr {([dict exists $pad_delays $host] ? [dict get $pad_delays $host] : 0.0) + $to - $from}]
            }
        }
        if {abs([lindex $pieces end 5] - $latest) > 1e-6} { error "clock_segments: segments of [sta_name $iterm] do not add up" }
        set delay_row [list "$clock $title"]
        set end_row [list "$clock $title"]
        foreach segment $segments {
            lappend delay_row [figure $delays $segment]
            if {$segment ne "pads"} { lappend end_row [figure $ends $segment] }
        }
        lappend delay_rows [list {*}$delay_row [format %.3f $latest]]
        lappend end_rows $end_row
        set pad_text [join [lmap {host delay} $pad_delays { format "%s %.3f" [dict get $segment_titles $host] $delay }] ", "]
        lappend sink_rows [list "$clock $title" [string map {\\ {}} [sta_name $iterm]] [expr {$pad_text eq "" ? "none" : $pad_text}]]
        if {$title eq "latest"} { lappend details $clock $pieces }
    }
    set columns [lmap segment $segments { dict get $segment_titles $segment }]
    lappend lines "Insertion delay by segment (ns), $mode mode, $corner corner" ""
    table [list sink {*}$columns total] $delay_rows
    lappend lines "Arrival at the end of each segment (ns), $mode mode, $corner corner" ""
    table [list sink {*}[lrange $columns 0 end-1]] $end_rows
    lappend lines "Sinks and the pads on their paths (ns)" ""
    table {sink pin "pads by segment"} $sink_rows
    lappend lines "Timed: [join $counts {, }]" ""

    # LATEST PATHS
    foreach {clock pieces} $details {
        set rows {}
        foreach piece $pieces {
            lassign $piece label master segment host from to
            if {$segment eq "pads"} { set segment "pads in [dict get $segment_titles $host]" }
            lappend rows [list $label $master $segment [format %.3f [expr {$to - $from}]] [format %.3f $to]]
        }
        lappend lines "Latest $clock path, each cell with the wire it drives" ""
        table {cell master segment "delay (ns)" "arrival (ns)"} $rows
    }
} else {
    # ACTIVITY
    read_saif -scope TOP/wfc_tb/dut $saif_file
    sta::redirect_string_begin
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
        error "clock_segments: activity annotation not reported"
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$coverage < 95.0} { error [format "clock_segments: activity on %.1f%% of pins only" $coverage] }

    # POWER BY SEGMENT
    # sta::instance_power gives internal, switching (of the nets the cell drives),
    # leakage and total. Its sums over the clock cells must meet report_power's
    # clock group.
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set clock_total [lindex $groups 15]
    proc power_of {insts} {
        set sums {0.0 0.0 0.0 0.0}
        foreach inst $insts {
            set instance [get_cells -quiet [$inst getName]]
            if {$instance eq ""} { error "clock_segments: no timing instance [$inst getName]" }
            set figures [sta::instance_power $instance $::scene]
            set sums [lmap sum $sums figure $figures { expr {$sum + $figure} }]
        }
        return $sums
    }
    proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

    proc power_row {title insts} {
        set figures [power_of $insts]
        lappend ::rows [list $title [llength $insts] {*}[lmap figure $figures { mw $figure }] \
            [format %.1f%% [expr {100.0 * [lindex $figures 3] / $::clock_total}]]]
        return $figures
    }

    # Gate cells apart from their trees, leaf buffers by the gates above them,
    # and pads by segment and place.
    set rows {}
    set walked {0.0 0.0 0.0 0.0}
    foreach segment [lrange $segments 1 end] {
        set insts [dict get $segment_cells $segment]
        set figures [power_row [dict get $segment_titles $segment] $insts]
        set walked [lmap sum $walked figure $figures { expr {$sum + $figure} }]
        if {$segment in {gate1 gate2}} {
            power_row "  gate cells" [lmap inst $insts { if {[kind_of $inst] ne "gate"} continue; set inst }]
            power_row "  buffers" [lmap inst $insts { if {[kind_of $inst] eq "gate"} continue; set inst }]
        }
        if {$segment eq "leaf"} {
            foreach {above title} {mouth "free-running" gate1 "below a level-1 gate only" gate2 "below a level-2 gate"} {
                power_row "  $title" [lmap inst $insts { if {[dict get $context $inst] ne $above} continue; set inst }]
            }
        }
        if {$segment eq "pads"} {
            foreach {key insts} [pad_groups] {
                power_row "  in [dict get $segment_titles [lindex $key 0]], [dict get $place_titles [lindex $key 1]]" $insts
            }
        }
    }
    lappend rows [list "clock cells walked" [dict size $cells] {*}[lmap figure $walked { mw $figure }] \
        [format %.1f%% [expr {100.0 * [lindex $walked 3] / $clock_total}]]]
    lappend rows [list "report_power clock group" "" {*}[lmap figure [lrange $groups 12 15] { mw $figure }] 100.0%]

    # SINKS
    # A sink counts as gated when any gate is on its path.
    set sink_insts [dict create]
    foreach sink $sinks {
        set gated [expr {"gate" in [lmap step [lindex $sink 2] { kind_of [lindex $step 0] }]}]
        dict set sink_insts [[lindex $sink 1] getInst] $gated
    }
    set figures [power_of [dict keys $sink_insts]]
    lappend rows [list "sinks (registers, SRAMs)" [dict size $sink_insts] {*}[lmap figure $figures { mw $figure }] ""]
    foreach {gated title} {0 free-running 1 gated} {
        set insts [dict keys [dict filter $sink_insts value $gated]]
        lappend rows [list "  $title" [llength $insts] {*}[lmap figure [power_of $insts] { mw $figure }] ""]
    }
    lappend lines "Idle clock-network power by segment (mW), typical corner, activity $saif_file" ""
    table {segment cells internal switching leakage total "share of clock group"} $rows
    lappend lines [format "Clock cells walked %s mW against the clock group's %s mW, a difference of %.4f mW." \
        [mw [lindex $walked 3]] [mw $clock_total] [expr {([lindex $walked 3] - $clock_total) * 1e3}]]
    lappend lines [format "Standard-cell power %s mW (design %s mW less macros %s mW)." \
        [mw [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]] [mw [lindex $groups 3]] [mw [lindex $groups 19]]]
    lappend lines "The sinks' internal power is their clock-pin power only where their switching is zero, that is while their outputs hold still." ""
}

# OUTPUT
lappend lines "Antenna diodes on the tree's nets, counted as wire loads: $diodes" ""
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

set build $::env(POWER_BUILD)
set report_file [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$build/power.rst"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set period_ns 9.708
set runs {workload idle twolane}
set run_titles {workload "full load" idle idle twolane "two lanes"}

read_db $::env(POWER_DATABASE)

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_views {}
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    lappend macro_views $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    read_liberty [lindex $macro_views end]
}
read_sdc constraints/wfc_func.sdc

# PARASITICS
set spef $::env(POWER_SPEF)
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics "extracted, $spef"
    set basis "extracted parasitics"
    set parasitics_text "the extracted parasitics of \`\`$spef\`\`"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement), no SPEF found"
    set basis "placement-estimated parasitics"
    set parasitics_text "parasitics estimated from placement, because no SPEF was found"
}

proc captured {command} {
    sta::redirect_string_begin
    uplevel 1 $command
    return [sta::redirect_string_end]
}

proc mw {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc percent {part whole} {
    return [format %.2f%% [expr {100.0 * $part / $whole}]]
}

# Commit of the checkout that holds a file, read from its .git folder. The path is
# not resolved, so build/ may be a link out of the checkout.
proc checkout_commit {path} {
    set folder [file dirname [file join [pwd] $path]]
    while {![file isdirectory $folder/.git]} {
        if {[file dirname $folder] eq $folder} { return "unknown" }
        set folder [file dirname $folder]
    }
    set channel [open $folder/.git/HEAD]
    set head [string trim [read $channel]]
    close $channel
    if {![regexp {^ref: (.+)$} $head -> ref]} { return [string range $head 0 11] }
    if {[file exists $folder/.git/$ref]} {
        set channel [open $folder/.git/$ref]
        set commit [string trim [read $channel]]
        close $channel
        return [string range $commit 0 11]
    }
    if {[file exists $folder/.git/packed-refs]} {
        set channel [open $folder/.git/packed-refs]
        foreach line [split [read $channel] \n] {
            if {[lindex $line 1] eq $ref} { close $channel; return [string range [lindex $line 0] 0 11] }
        }
        close $channel
    }
    return "unknown"
}

# reStructuredText simple table, with columns of figures right aligned
proc rst_table {header rows} {
    set widths {}
    set numeric [lrepeat [llength $header] 1]
    foreach row $rows {
        set index 0
        foreach cell $row {
            if {$cell ne "" && ![regexp {^[-\d]} $cell]} { lset numeric $index 0 }
            incr index
        }
    }
    foreach row [list $header {*}$rows] {
        set index 0
        foreach cell $row {
            set width [string length $cell]
            if {$index >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $index]} {
                lset widths $index $width
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [list $header {*}$rows] {
        set cells {}
        foreach cell $row width $widths right $numeric {
            lappend cells [format [expr {$right ? "%${width}s" : "%-${width}s"}] $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$row eq $header} { lappend lines $rule }
    }
    lappend lines $rule ""
    return $lines
}

# UNITS
# Synthesis keeps each unit as a module, so its cells, and the buffers that repair
# placed inside it, carry its instance path. The divider is flattened into the hit
# path and keeps its own prefix there. The core's lane generate block holds each
# lane's input stages, which count with the lane.
set units {}
for {set lane 0} {$lane < 8} {incr lane} { lappend units "lane $lane" }
lappend units "time base" "table port" "event buffer" "hit path" "divider" "sequencer" \
    "core pipeline" "AXI4-Lite front end" "reset synchronizers" "clock tree across units" \
    "ports and top level"

proc unit_of {name} {
    if {[regexp {^u_core/g_lane\[(\d+)\]\.} $name -> lane]} { return "lane $lane" }
    foreach {pattern unit} {
        {^u_core/u_hit_path/u_divider\.} "divider"
        {^u_core/u_hit_path/} "hit path"
        {^u_core/u_event_buffer/} "event buffer"
        {^u_core/u_table_port/} "table port"
        {^u_core/u_timebase/} "time base"
        {^u_core/u_sequencer/} "sequencer"
        {^u_core/} "core pipeline"
        {^u_axil/} "AXI4-Lite front end"
        {^u_(core|axil)_reset/} "reset synchronizers"
    } {
        if {[regexp $pattern $name]} { return $unit }
    }
    return ""
}

# The same grouping as report_power: SRAMs, then cells whose every output is on a
# clock net (tree buffers and clock gates), then the rest. Flop clock pins count
# with the flops.
proc power_group {instance cell} {
    if {[string match RM_IHPSG13_* [$cell name]]} { return sram }
    set pins [$instance pin_iterator]
    set outputs 0
    set clock 1
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_driver]} continue
        incr outputs
        if {![sta::is_clock $pin]} { set clock 0 }
    }
    $pins finish
    return [expr {$outputs && $clock ? "clock" : "other"}]
}

# Units below a top-level clock cell, found through the clock cells it drives.
# The database escapes the brackets in names that OpenSTA gives plain.
proc sink_units {name} {
    global block sinks clock_cells
    if {[dict exists $sinks $name]} { return [dict get $sinks $name] }
    dict set sinks $name {}
    set found {}
    set instance [$block findInst $name]
    if {$instance eq "NULL"} { error "power_report: no database instance $name" }
    foreach term [$instance getITerms] {
        set net [$term getNet]
        if {![$term isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [string map {\\ {}} [[$load getInst] getName]]
            set unit [unit_of $other]
            if {$unit ne ""} {
                set more [list $unit]
            } elseif {[dict exists $clock_cells $other]} {
                set more [sink_units $other]
            } else {
                set more [list "ports and top level"]
            }
            foreach unit $more {
                if {$unit ni $found} { lappend found $unit }
            }
        }
    }
    dict set sinks $name $found
    return $found
}

# INSTANCES
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set cells {}
set clock_cells {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} continue
    set name [get_full_name $instance]
    set group [power_group $instance $cell]
    set unit [unit_of $name]
    if {$group eq "clock" && $unit eq ""} { dict set clock_cells $name 1 }
    lappend cells $instance $name $group $unit
}
$iterator finish

# A tree buffer of the top level belongs to a unit when every sink below it is in
# that unit. Buffers above the level-1 gates feed several units.
set sinks {}
set cell_units {}
foreach {instance name group unit} $cells {
    if {$unit eq "" && [dict exists $clock_cells $name]} {
        set below [sink_units $name]
        set unit [expr {[llength $below] == 1 ? [lindex $below 0] : "clock tree across units"}]
    } elseif {$unit eq ""} {
        set unit "ports and top level"
    }
    lappend cell_units $unit
}

# RUNS
set columns "%-9s %10s %10s %10s %11s %14s %10s %15s %14s"
set lines [list "database $::env(POWER_DATABASE)" "parasitics $parasitics" \
    "corner typical, sg13g2_stdcell_typ_1p20V_25C and the SRAMs' typ_1p20V_25C views" \
    "power in mW. Counted: SRAM reads and writes in the simulation times the Liberty's access energies." "" \
    [format $columns run total macros "std cells" sequential combinational clock "macros counted" \
        "total counted"]]
set missing {}
set coverages {}
set done {}
foreach run $runs {
    read_saif -scope TOP/wfc_tb/dut $build/$run.activity.saif
    set text [captured report_activity_annotation]
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
        lappend missing "$run: activity annotation not reported"
        continue
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    lappend coverages [format "%s %.2f%%" $run $coverage]
    if {$coverage < 95.0} { lappend missing [format "%s: activity on %.1f%% of pins" $run $coverage] }

    # Groups of four (internal, switching, leakage, total): design, sequential,
    # combinational, clock, macro, pad.
    set groups [sta::design_power $scene]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set cells_total [expr {$total - $macro - [lindex $groups 23]}]
    report_power > $build/$run.power.txt

    # The SRAMs' access energy from their counted reads and writes, with their leakage.
    if {[catch {exec python3 signoff/power_macros.py $build/$run.activity.saif $build/wfc.v $period_ns \
            {*}$macro_views} counted]} {
        lappend missing "$run: SRAM accesses not counted ([lindex [split $counted \n] end])"
        continue
    }
    set channel [open $build/$run.macros.txt w]
    puts $channel $counted
    close $channel
    regexp {macro access power ([\d.]+) mW} $counted -> access_mw
    set access [expr {$access_mw * 1e-3 + [lindex $groups 18]}]
    set accesses {}
    foreach {-> macro_name reads writes macro_mw} [regexp -all -inline -line \
            {^\s+(\S+)\s+reads\s+(\d+)\s+writes\s+(\d+)\s+[\d.]+ nJ\s+([\d.]+) mW$} $counted] {
        dict set accesses $macro_name [list $reads $writes [expr {$macro_mw * 1e-3}]]
    }

    # By unit and group. The sums must give report_power's groups again, to within
    # the last printed digit, because OpenSTA sums in single precision.
    set split {}
    foreach unit $units {
        foreach group {sram access clock other} { dict set split $unit $group 0.0 }
    }
    foreach {instance name group -} $cells unit $cell_units {
        set figures [sta::instance_power $instance $scene]
        dict set split $unit $group [expr {[dict get $split $unit $group] + [lindex $figures 3]}]
        if {$group eq "sram"} {
            if {![dict exists $accesses $name]} {
                lappend missing "$run: no access count for $name"
                continue
            }
            set counted_watts [expr {[lindex [dict get $accesses $name] 2] + [lindex $figures 2]}]
            dict set split $unit access [expr {[dict get $split $unit access] + $counted_watts}]
        }
    }
    set sums {sram 0.0 access 0.0 clock 0.0 other 0.0}
    foreach unit $units {
        foreach group {sram access clock other} {
            dict set sums $group [expr {[dict get $sums $group] + [dict get $split $unit $group]}]
        }
    }
    foreach {group expected} [list sram $macro access $access clock [lindex $groups 15] \
            other [expr {[lindex $groups 7] + [lindex $groups 11]}]] {
        if {abs([dict get $sums $group] - $expected) > 1e-6} {
            lappend missing [format "%s: %s power by unit sums to %s mW, not %s" $run $group \
                [mw [dict get $sums $group]] [mw $expected]]
        }
    }

    dict set power $run total $total
    dict set power $run macro $macro
    dict set power $run cells $cells_total
    dict set power $run clock [lindex $groups 15]
    dict set power $run other [expr {[lindex $groups 7] + [lindex $groups 11]}]
    dict set power $run access $access
    dict set power $run access_total [expr {$cells_total + $access}]
    dict set power $run split $split
    dict set power $run accesses $accesses
    lappend done $run
    lappend lines [format $columns $run [mw $total] [mw $macro] [mw $cells_total] \
        [mw [lindex $groups 7]] [mw [lindex $groups 11]] [mw [lindex $groups 15]] [mw $access] \
        [mw [expr {$cells_total + $access}]]]
}
lappend lines "" "activity from the simulation on [join $coverages {, }] of pins"

# TARGETS
# The two-lane share is taken on both macro figures, and the larger one is judged.
set judged [expr {[llength $missing] == 0 && [llength $done] == [llength $runs]}]
if {$judged} {
    set idle_share [expr {100.0 * [dict get $power idle cells] / [dict get $power workload cells]}]
    set sta_share [expr {100.0 * [dict get $power twolane total] / [dict get $power workload total]}]
    set access_share [expr {100.0 * [dict get $power twolane access_total] / [dict get $power workload access_total]}]
    set twolane_share [expr {max($sta_share, $access_share)}]
    lappend lines \
        [format "idle standard-cell power %.2f%% of full load (at most 15%%)" $idle_share] \
        [format "two-lane total power %.2f%% of full load (at most 40%%), %.2f%% with macros by access" \
            $sta_share $access_share]
    if {$idle_share > 15.0} { lappend missing [format "idle at %.2f%%" $idle_share] }
    if {$twolane_share > 40.0} { lappend missing [format "two lanes at %.2f%%" $twolane_share] }
    set summary [format "idle %.2f%% (at most 15%%), two lanes %.2f%% (at most 40%%), typical corner, %s" \
        $idle_share $twolane_share $basis]
} else {
    set summary "no figures"
}

set verdict [expr {[llength $missing] ? "FAIL" : "PASS"}]
set summary "power_runs: $verdict $summary"
if {[llength $missing]} { append summary ", misses: [join $missing {; }]" }

# REPORT
proc paragraph {text {indent ""}} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 88} {
            lappend lines $line
            set line "$indent$word"
        } elseif {$line eq ""} {
            set line $word
        } else {
            append line " " $word
        }
    }
    lappend lines $line
    return [join $lines "\n"]
}

set database $::env(POWER_DATABASE)
set scripts_commit [checkout_commit signoff/power_report.tcl]
set database_commit [checkout_commit $database]
set text [list "Power of wfc" "============" ""]
lappend text [paragraph "These figures come from \`\`make power_runs\`\` on \`\`$database\`\` (checkout at
    commit $database_commit) with $parasitics_text, run by the power scripts of the checkout at
    commit $scripts_commit. Every cell is at the typical corner (\`\`sg13g2_stdcell_typ_1p20V_25C\`\`
    and the SRAMs' \`\`typ_1p20V_25C\`\` views) at a $period_ns ns core clock period. The activity
    comes from the testbench's full-load, idle and two-lane runs on the same netlist at gate
    level, recorded only inside each run's power window."] ""
set rows {}
foreach run $runs {
    set window "not recorded"
    if {[file exists $build/$run.window]} {
        set channel [open $build/$run.window]
        lassign [read $channel] from to
        close $channel
        set window [list $from $to [expr {$to - $from}]]
    }
    lappend rows [list [dict get $run_titles $run] $run {*}$window]
}
lappend text {*}[rst_table {run test "window from (ns)" "window to (ns)" "length (ns)"} $rows]
lappend text "Pins with activity from the simulation: [join $coverages {, }]." ""

lappend text "Targets" "-------" ""
if {$judged} {
    set idle_figure [format "%.2f%% (%s of %s mW)" $idle_share [mw [dict get $power idle cells]] \
        [mw [dict get $power workload cells]]]
    set twolane_figure [format "%.2f%% (%s of %s mW), %.2f%% with SRAMs by access, estimate" $sta_share \
        [mw [dict get $power twolane total]] [mw [dict get $power workload total]] $access_share]
    lappend text {*}[rst_table {target specification figure result} [list \
        [list "idle standard-cell power" "at most 15% of full load" $idle_figure \
            [expr {$idle_share > 15.0 ? "miss" : "met"}]] \
        [list "two-lane total power" "at most 40% of full load" $twolane_figure \
            [expr {$twolane_share > 40.0 ? "miss" : "met"}]]]]
    lappend text [paragraph "The two-lane target is judged on the larger of its two shares. The idle
        figure holds standard cells only, so it rests on the SRAM models only through their pin
        capacitances."] ""
} else {
    lappend text [paragraph "The targets were not judged: [join $missing {; }]."] ""
}

if {[llength $done]} {
    lappend text "Power by group" "--------------" ""
    set rows {}
    foreach run $done {
        lappend rows [list [dict get $run_titles $run] [mw [dict get $power $run macro]] \
            [mw [dict get $power $run clock]] [mw [dict get $power $run other]] \
            [mw [dict get $power $run cells]] [mw [dict get $power $run total]] \
            [mw [dict get $power $run access]] [mw [dict get $power $run access_total]]]
    }
    lappend text {*}[rst_table {"run (mW)" "SRAMs*" "clock network" "other cells" "standard cells" "total*" \
        "SRAMs by access*" "total by access*"} $rows]
    lappend text [paragraph "Figures marked with an asterisk rest on the SRAMs' typical-only abstract
        Liberty views and are estimates. The clock network holds the tree buffers and the clock
        gates, that is every cell whose outputs are all on a clock net. Flops count with the other
        cells, their clock pins included."] ""
}

foreach run $done {
    set title "Power by unit, [dict get $run_titles $run]"
    lappend text $title [string repeat - [string length $title]] ""
    set split [dict get $power $run split]
    set rows {}
    set sums {sram 0.0 access 0.0 clock 0.0 other 0.0}
    foreach unit $units {
        set row [list $unit]
        foreach group {sram access clock other} {
            set value [dict get $split $unit $group]
            dict set sums $group [expr {[dict get $sums $group] + $value}]
            if {$value == 0.0 && $group in {sram access}} {
                lappend row ""
            } else {
                lappend row [mw $value]
            }
        }
        set cells_power [expr {[dict get $split $unit clock] + [dict get $split $unit other]}]
        set unit_total [expr {$cells_power + [dict get $split $unit sram]}]
        lappend row [mw $cells_power] [mw $unit_total] [percent $unit_total [dict get $power $run total]]
        lappend rows $row
    }
    set cells_power [expr {[dict get $sums clock] + [dict get $sums other]}]
    lappend rows [list total [mw [dict get $sums sram]] [mw [dict get $sums access]] [mw [dict get $sums clock]] \
        [mw [dict get $sums other]] [mw $cells_power] [mw [dict get $power $run total]] 100.00%]
    lappend text {*}[rst_table {"unit (mW)" "SRAMs*" "SRAMs by access*" "clock network" "other cells" \
        "standard cells" "total*" "share of total*"} $rows]
}
if {[llength $done]} {
    lappend text [paragraph "A unit holds the cells under its instance path, with the repair buffers
        placed there. A tree buffer of the top level counts with a unit when every clock sink below
        it is in that unit, and with \"clock tree across units\" otherwise. \"Ports and top level\"
        holds the port buffers and the other cells of the top level, with the fill, decap and
        antenna cells."] ""

    lappend text "SRAM accesses" "-------------" ""
    lappend text [paragraph "OpenSTA weighs each access condition on the SRAM clock pin by the product
        of its pins' duty cycles. A_REN and A_WEN are both gated by A_MEN, so that product
        undercounts accesses (the \"SRAMs\" columns). The script therefore also counts every read
        and write in the simulation as a clock period in which A_REN or A_WEN is high, and
        multiplies the counts by the read and write energies of the Liberty view's A_CLK. With
        the SRAMs' leakage added, that gives the \"SRAMs by access\" columns."] ""
    set rows {}
    foreach macro_name [lsort [dict keys [dict get $power [lindex $done 0] accesses]]] {
        set row [list $macro_name]
        foreach run $done {
            lassign [dict get $power $run accesses $macro_name] reads writes watts
            lappend row $reads $writes [mw $watts]
        }
        lappend rows $row
    }
    set header [list "SRAM"]
    foreach run $done {
        lappend header "[dict get $run_titles $run] reads" "writes" "mW*"
    }
    lappend text {*}[rst_table $header $rows]
}

lappend text "Not covered" "-----------" ""
lappend text "* Only the typical corner is run, not the slow or fast one." \
    [paragraph "* The SRAMs' Liberty views are abstract. They give one energy for each kind of
        access and clock edge and one leakage figure for the whole macro, with no dependence on
        data, address or slew, so every SRAM figure is an estimate." "  "] \
    [paragraph "* The standard-cell figures include the switching of nets that end at SRAM pins,
        taken with the pin capacitances of the SRAMs' Liberty views." "  "] \
    "* Glitches are not counted, because the gate-level simulation has zero delay." ""
lappend text "Verdict" "-------" "" "::" "" "   $summary" ""

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $text "\n"]
close $channel

lappend lines $summary "report $report_file"
set channel [open $build/power_runs.txt a]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $missing]} { exit 1 }

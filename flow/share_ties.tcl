set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8
if {[info exists ::env(TIE_MAX_FANOUT)]} { set fanout_limit $::env(TIE_MAX_FANOUT) }
set distance_limit 30.0
if {[info exists ::env(TIE_MAX_DISTANCE)]} { set distance_limit $::env(TIE_MAX_DISTANCE) }
set reach [expr {round($distance_limit * $dbu)}]

# The input stages of a lane sit in the core's generate loop, outside the
# lane's own hierarchy, and still belong to that lane.
proc tie_unit {name} {
    if {[string match spare_* $name]} { return spare }
    if {[regexp {^u_core/g_lane\\?\[(\d+)\\?\]} $name -> lane]} { return "lane $lane" }
    set end [string last / $name]
    if {$end < 0} { return top }
    return [string range $name 0 [expr {$end - 1}]]
}

# Greedy grouping in x order: each group starts at the westmost free load and
# takes the nearest free loads while all of them stay inside a diamond of the
# given radius. Any two loads of a group are then within twice the radius, so
# the search looks no further than the neighbouring grid cells.
proc tie_groups {points limit reach} {
    set cell [expr {2 * $reach}]
    set grid [dict create]
    set order {}
    set index 0
    foreach point $points {
        lassign $point iterm x y
        dict lappend grid [list [expr {$x / $cell}] [expr {$y / $cell}]] $index
        lappend order [list $index $x $y]
        incr index
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
    set free [lrepeat [llength $points] 1]

    set groups {}
    foreach entry $order {
        set seed [lindex $entry 0]
        if {![lindex $free $seed]} continue
        lset free $seed 0
        lassign [lindex $points $seed] iterm x y
        set near {}
        for {set column [expr {$x / $cell - 1}]} {$column <= $x / $cell + 1} {incr column} {
            for {set row [expr {$y / $cell - 1}]} {$row <= $y / $cell + 1} {incr row} {
                if {![dict exists $grid [list $column $row]]} continue
                foreach other [dict get $grid [list $column $row]] {
                    if {![lindex $free $other]} continue
                    lassign [lindex $points $other] - other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$distance <= $cell} { lappend near [list $other $distance] }
                }
            }
        }
        set members [list $seed]
        set u_low [expr {$x + $y}]
        set u_high $u_low
        set v_low [expr {$x - $y}]
        set v_high $v_low
        foreach candidate [lsort -integer -index 1 $near] {
            if {[llength $members] >= $limit} break
            set other [lindex $candidate 0]
            lassign [lindex $points $other] - other_x other_y
            set u [expr {$other_x + $other_y}]
            set v [expr {$other_x - $other_y}]
            set u_span [expr {max($u_high, $u) - min($u_low, $u)}]
            set v_span [expr {max($v_high, $v) - min($v_low, $v)}]
            if {max($u_span, $v_span) > 2 * $reach} continue
            lappend members $other
            lset free $other 0
            set u_low [expr {min($u_low, $u)}]
            set u_high [expr {max($u_high, $u)}]
            set v_low [expr {min($v_low, $v)}]
            set v_high [expr {max($v_high, $v)}]
        }
        # The centre of the smallest diamond around the loads bounds the
        # Manhattan distance to each of them.
        set u [expr {($u_low + $u_high) / 2.0}]
        set v [expr {($v_low + $v_high) / 2.0}]
        set group {}
        foreach member $members { lappend group [lindex $points $member 0] }
        lappend groups [list [expr {round(($u + $v) / 2)}] [expr {round(($u - $v) / 2)}] $group]
    }
    return $groups
}

# Macro pins and ports lie outside every row, across the macro halo or the core
# margin. Their tie goes to the nearest point of a row, so that detailed
# placement only has to slide it along the row.
proc row_point {rows master x y} {
    set half_width [expr {[$master getWidth] / 2}]
    set best ""
    foreach row $rows {
        lassign $row x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return [list $x $y]
        }
        set row_x [expr {min(max($x, $x_min + $half_width), $x_max - $half_width)}]
        set row_y [expr {($y_min + $y_max) / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row_x $row_y] }
    }
    return [lrange $best 1 2]
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set serial 0
foreach setting {TIE_LO TIE_HI} {
    lassign $::env($setting) cell_name pin_name
    set master [[ord::get_db] findMaster $cell_name]

    # LOADS BY UNIT
    # Loads on a macro pin are grouped by macro, apart from the standard cells
    # of the unit.
    set ties {}
    set created 0
    set loads [dict create]
    set kept 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        if {[regexp {rev_tie_(hi|lo)$} [$inst getName]]} continue
        lappend ties $inst
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} continue
        # A port keeps its own tie, moved next to its pin.
        if {[llength [$net getBTerms]] > 0} {
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            lassign [row_point $rows $master [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr kept
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            set macro [expr {[[$load getMaster] isBlock] ? [$load getName] : ""}]
            lassign [$iterm getAvgXY] - x y
            dict lappend loads [list [tie_unit [$load getName]] $macro] [list $iterm $x $y]
        }
    }
    set before [llength $ties]

    # GROUPS
    set keepers [dict create]
    set largest_fanout 0
    set farthest_cell 0
    set farthest_macro 0
    set sizes [dict create]
    dict for {key points} $loads {
        set macro [lindex $key 1]
        foreach group [tie_groups $points $fanout_limit $reach] {
            lassign $group x y members
            if {$macro ne ""} { lassign [row_point $rows $master $x $y] x y }

            # One tie of the group drives all of it. Ties already taken by an
            # earlier group, as on a database that was never split, are replaced
            # by a new one.
            set tie ""
            foreach iterm $members {
                set driver [tie_driver [$iterm getNet]]
                if {$driver ne "" && ![dict exists $keepers $driver]} {
                    set tie $driver
                    break
                }
            }
            if {$tie eq ""} {
                set name "tie_shared_[incr serial]"
                incr created
                set tie [odb::dbInst_create $block $master $name]
                # The net is named apart from its cell, since the sign-off's
                # SPEF reader takes a net that shares a cell's name as unextracted.
                [$tie findITerm $pin_name] connect [odb::dbNet_create $block ${name}_net]
            }
            dict set keepers $tie 1
            set net [[$tie findITerm $pin_name] getNet]
            foreach iterm $members {
                if {[$iterm getNet] eq $net} continue
                $iterm disconnect
                $iterm connect $net
            }
            $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $tie setPlacementStatus PLACED

            set fanout [llength $members]
            dict incr sizes $fanout
            set largest_fanout [expr {max($largest_fanout, $fanout)}]
            foreach iterm $members {
                lassign [$iterm getAvgXY] - load_x load_y
                set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
                if {$macro eq ""} {
                    set farthest_cell [expr {max($farthest_cell, $distance)}]
                } else {
                    set farthest_macro [expr {max($farthest_macro, $distance)}]
                }
            }
        }
    }

    # REMOVAL
    set removed 0
    foreach inst $ties {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    set after [expr {$before - $removed + $created}]

    puts [format "%s: %d tie cells before, %d after (%d on ports), largest fanout %d" \
        $cell_name $before $after $kept $largest_fanout]
    puts [format "%s: farthest load before legalization %.1f um on a cell, %.1f um on a macro pin" \
        $cell_name $farthest_cell $farthest_macro]
    set histogram {}
    foreach size [lsort -integer [dict keys $sizes]] { lappend histogram "$size:[dict get $sizes $size]" }
    puts "$cell_name: groups by fanout [join $histogram { }]"
}

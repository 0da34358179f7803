set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]

# CLUSTER
# The small gates fill the first row, the flop and the diode the second.
set spare_rows {
    {inv sg13g2_inv_1 inv sg13g2_inv_1 nand sg13g2_nand2_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1 nor sg13g2_nor2_1
     andnot sg13g2_nor2b_1 andnot sg13g2_nor2b_1 aoi sg13g2_a21oi_1 mux sg13g2_mux2_1 xor sg13g2_xor2_1 buf sg13g2_buf_2}
    {flop sg13g2_sdfrbpq_1 diode sg13g2_antennanp}
}
set row_widths {}
foreach cells $spare_rows {
    set width 0
    foreach {function master} $cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
    lappend row_widths $width
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return ""
}

# The first and second rows of a cluster at (x, y): the row there and the one
# above or below it, with the cluster slid along them to fit both segments.
proc cluster_rows {x y widths} {
    set first [row_at $x $y]
    if {$first eq ""} { return "" }
    set box [$first getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach step [list $height [expr {-$height}]] {
        set second [row_at $x [expr {$y + $step}]]
        if {$second eq ""} continue
        set other [$second getBBox]
        set low [expr {max([$box xMin], [$other xMin])}]
        set high [expr {min([$box xMax] - [lindex $widths 0], [$other xMax] - [lindex $widths 1])}]
        if {$high < $low} continue
        return [list $first $second $low $high]
    }
    return ""
}

proc connect_tie {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

set tie_low [[ord::get_db] findMaster [lindex $::env(TIE_LO) 0]]
set tie_high [[ord::get_db] findMaster [lindex $::env(TIE_HI) 0]]
set low_pin [lindex $::env(TIE_LO) 1]
set high_pin [lindex $::env(TIE_HI) 1]

# CLUSTERS ON THE GRID
set channel [open $::env(SPARE_GRID)]
set grid [split [string trim [read $channel]] "\n"]
close $channel
set spare_count 0
foreach line $grid {
    lassign $line column row x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set fit [cluster_rows $x $y $row_widths]
    if {$fit eq ""} { utl::error FLW 20 "no pair of rows takes the spare cluster at ($x_um, $y_um)" }
    lassign $fit first second low high
    set origin [expr {$x - [lindex $row_widths 0] / 2}]
    set origin [expr {min(max($origin, $low), $high)}]
    set origin [expr {[[$first getBBox] xMin] + ($origin - [[$first getBBox] xMin]) / $site_width * $site_width}]

    set prefix "spare_${column}_${row}"
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    foreach {tie master pin net} [list tielo $tie_low $low_pin $low_net tiehi $tie_high $high_pin $high_net] {
        set inst [odb::dbInst_create $block $master ${prefix}_$tie]
        [$inst findITerm $pin] connect $net
        $inst setLocation $origin [[$first getBBox] yMin]
        $inst setPlacementStatus PLACED
    }

    foreach cells $spare_rows row_inst [list $first $second] {
        set left $origin
        set counts [dict create]
        foreach {function master_name} $cells {
            set master [[ord::get_db] findMaster $master_name]
            set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
            dict set counts $function [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${function}${index}]
            $inst setOrient [$row_inst getOrient]
            $inst setLocation $left [[$row_inst getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr left [$master getWidth]
            incr spare_count
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                connect_tie $iterm [expr {$pin eq "RESET_B" ? $high_net : $low_net}]
            }
        }
    }
}
puts "spares: [llength $grid] clusters, $spare_count cells"

# Supplies are connected before the spares become dont_touch, which
# global_connect skips.
proc lock_spares {} {
    global_connect
    set locked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_\d+_[a-z]+\d+$} [$inst getName]]} continue
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr locked
    }
    puts "spares: $locked cells fixed and dont_touch"
}

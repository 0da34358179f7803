# OpenROAD's abstract of an SRAM has no antenna values for the metal and gates
# behind its pins, so check_antennas passes nets that break the ratio in the
# GDS. Each functional macro input and each gate on a macro output gets a diode
# of its own, placed at the pin so that it joins the route on its lowest metal.
# A tied input is left to its tie cell, which sits on the row nearest its pins
# and protects them as a diode does. A diode on the pin's net within the reach
# counts for one pin.
set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_pin A

proc macro_diode_is_diode {inst} {
    return [expr {[[$inst getMaster] getName] eq $::macro_diode_master}]
}

proc macro_diode_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins to protect: {iterm kind} with kind "input" (a macro's functional
# input) or "driven" (a standard cell's input on a macro output's net), of the
# kinds named.
proc macro_diode_targets {kinds} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT" && "input" in $kinds} {
                if {[tied_off $net]} continue
                lappend targets [list $iterm input]
            } elseif {$io eq "OUTPUT" && "driven" in $kinds} {
                foreach sink [$net getITerms] {
                    set load [$sink getInst]
                    if {[[$load getMaster] isBlock] || [macro_diode_is_diode $load]} continue
                    if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                    lappend targets [list $sink driven]
                }
            }
        }
    }
    return $targets
}

# Diodes by net name: {inst x y} with the diode's centre.
proc macro_diode_index {} {
    set index [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![macro_diode_is_diode $inst]} continue
        set iterm [$inst findITerm $::macro_diode_pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set box [$inst getBBox]
        dict lappend index [$net getName] \
            [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $index
}

# Targets and diodes of a net are paired nearest first, each diode to one
# target, within the reach (um). Returns {target distance_dbu diode} for every
# target, with distance -1 and an empty diode where none is left.
proc macro_diode_match {targets reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {round($reach * $dbu)}]
    set index [macro_diode_index]
    set pairs {}
    set number 0
    foreach target $targets {
        lassign $target iterm kind
        set name [[$iterm getNet] getName]
        lassign [macro_diode_centre $iterm] x y
        if {[dict exists $index $name]} {
            foreach entry [dict get $index $name] {
                lassign $entry diode diode_x diode_y
                set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
                if {$distance <= $limit} { lappend pairs [list $distance $number $diode] }
            }
        }
        incr number
    }
    set found [dict create]
    set taken [dict create]
    foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
        lassign $pair distance number diode
        if {[dict exists $found $number] || [dict exists $taken [$diode getName]]} continue
        dict set found $number [list $distance $diode]
        dict set taken [$diode getName] 1
    }
    set matches {}
    set number 0
    foreach target $targets {
        if {[dict exists $found $number]} {
            lappend matches [list $target {*}[dict get $found $number]]
        } else {
            lappend matches [list $target -1 ""]
        }
        incr number
    }
    return $matches
}

# Adds a diode at each target that has none within the reach, and returns the
# count added. The new diodes are PLACED at their pins; the caller legalizes.
proc insert_macro_diodes {stage reach kinds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set serial 0
    while {[$block findInst "macro_diode_${stage}_$serial"] ne "NULL"} { incr serial }
    set added 0
    set counts [dict create input 0 driven 0]
    foreach match [macro_diode_match [macro_diode_targets $kinds] $reach] {
        lassign $match target distance diode
        lassign $target iterm kind
        dict incr counts $kind
        if {$diode ne ""} continue
        set inst [odb::dbInst_create $block $master "macro_diode_${stage}_$serial"]
        incr serial
        [$inst findITerm $::macro_diode_pin] connect [$iterm getNet]
        lassign [macro_diode_centre $iterm] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        incr added
    }
    puts "macro diodes: [dict get $counts input] macro inputs and [dict get $counts driven] gates on macro outputs,\
        $added diodes added"
    return $added
}

# Writes each target with the distance to its diode, after legalization, and
# returns the count of targets without a diode within the reach.
proc report_macro_diodes {file reach kinds} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set missing 0
    set farthest 0
    set count 0
    set lines {}
    foreach match [macro_diode_match [macro_diode_targets $kinds] $reach] {
        lassign $match target distance diode
        lassign $target iterm kind
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr count
        if {$diode eq ""} {
            incr missing
            lappend lines "MISSING $kind $pin"
        } else {
            set um [expr {double($distance) / $dbu}]
            set farthest [expr {max($farthest, $um)}]
            lappend lines [format "%-7s %-6s %s %s %.2f" ok $kind $pin [$diode getName] $um]
        }
    }
    set channel [open $file w]
    puts $channel "macro pins to protect: $count, without a diode within $reach um: $missing,\
        farthest diode [format %.2f $farthest] um"
    puts $channel [join $lines \n]
    close $channel
    puts "macro diodes: $count pins, $missing without a diode within $reach um, farthest [format %.2f $farthest] um"
    return $missing
}

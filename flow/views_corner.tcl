set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set design $::env(DESIGN)
set spef $views/${design}_$corner.spef
set_thread_count $::env(VIEW_THREADS)

# LIBERTY
# One corner a session. With several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output, which hides hold at the chip.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_ODB)
read_spef $spef

# CONSTRAINTS
# write_timing_model folds the SDC's port driver into every arc, and the chip
# adds its own driver on top. The drivers are held back until the model is
# written, and set for the port table after it.
rename set_driving_cell sdc_set_driving_cell
set port_drivers {}
proc set_driving_cell {args} { lappend ::port_drivers $args }
set ::clock_tree_built 1
source $::env(SDC)

# A set_load after read_spef is timed wrongly until the SPEF is read again,
# and the SDC sets the output loads.
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The comment names the database, so that a model can be matched to the
# sign-off report of the same layout.
set digest [lindex [exec sha256sum $::env(VIEW_ODB)] 0]
set channel [open $model]
set text [read $channel]
close $channel
set comment "written by flow/views_corner.tcl from [file tail $::env(VIEW_ODB)] sha256 $digest"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$comment\";" text]} {
    error "no comment attribute in $model"
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

# PORT TIMING
# Each port's worst setup and hold slack with the SDC's port drivers, as the
# sign-off reads it, with the ends of the worst path. The model folds every
# path of a port into one figure, while the sign-off report keeps only the
# worst path into each endpoint, so it shows no port path that ends where a
# register path is worse. check_view_timing.py holds the model to this table,
# and the table to every port path that the sign-off report lists. Clock ports
# start no data path and are left out.
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
foreach arguments $port_drivers { set_driving_cell {*}$arguments }
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set channel [open $views/${design}_${corner}_ports.tsv w]
puts $channel "# port\tcheck\tslack_ns\tstartpoint\tendpoint (written by flow/views_corner.tcl)"
puts $channel "# clock port\tdriver\tdelay_ns of the SDC's driver to the port, rising, late"
# The model's clock edge is at the port; sign-off's comes through the driver.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        sta::redirect_string_begin
        report_checks -to $clock -path_delay max -format full_clock_expanded -digits 6
        set text [sta::redirect_string_end]
        set name [get_full_name $source]
        if {![regexp -line "^\\s*(\\S+)\\s+\\S+ \\^ [string map {[ \\[ ] \\]} $name] \\(in\\)" $text -> delay]} {
            error "no arrival at clock port $name in:\n$text"
        }
        puts $channel [join [list $name driver $delay] \t]
    }
}
foreach port [lsort [lmap object [get_ports *] { get_full_name $object }]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1]
        } elseif {$direction eq "output"} {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100 \
                -endpoint_path_count 1]
        } elseif {$direction in {power ground}} {
            continue
        } else {
            error "port $port has direction $direction"
        }
        set worst {}
        foreach end $ends {
            set role [$end check_role]
            if {[string match *setup* $role]} {
                set check setup
            } elseif {[string match *hold* $role]} {
                set check hold
            } else {
                continue
            }
            if {[$end is_output_delay]} { set check "output $check" }
            set slack [get_property $end slack]
            if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
                dict set worst $check [list $slack [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
            }
        }
        dict for {check row} $worst {
            puts $channel [join [list $port $check {*}$row] \t]
        }
    }
}
close $channel

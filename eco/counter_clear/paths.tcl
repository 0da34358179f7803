source flow/common.tcl
read_db $::env(PATHS_ODB)
read_spef -corner slow $::env(PATHS_SPEF_SLOW)
read_spef -corner fast $::env(PATHS_SPEF_FAST)
set ::clock_tree_built 1
read_constraints constraints/wfc_func.sdc

# EVT_START AND THE NEW LOGIC
# Both layouts are timed on the sign-off command's extraction of each.
set channel [open $::env(PATHS_OUTPUT) w]
proc section {channel title command} {
    puts $channel "== $title"
    utl::teeStringBegin
    uplevel #0 $command
    puts $channel [utl::teeStringEnd]
}
section $channel "from evt_start, slow corner, setup" {
    report_checks -path_delay max -corner slow -from [get_ports evt_start] -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format end -digits 3
}
set cells [get_cells -quiet eco1_*]
if {[llength $cells] > 0} {
    section $channel "through the new cells, slow corner, setup" {
        report_checks -path_delay max -corner slow -through [get_cells eco1_*] -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack -format end -digits 3
    }
    section $channel "through the new cells, fast corner, hold" {
        report_checks -path_delay min -corner fast -through [get_cells eco1_*] -group_path_count 5 \
            -endpoint_path_count 1 -sort_by_slack -format end -digits 3
    }
    section $channel "worst path through the new cells, slow corner" {
        report_checks -path_delay max -corner slow -through [get_cells eco1_*] -digits 3 -fields {cap slew}
    }
}
close $channel

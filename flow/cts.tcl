source flow/common.tcl
read_db $build/5_0_clock_tree.odb
set_wire_parasitics
set_routing_limits
set_cell_limits
global_connect

# PROPAGATED CLOCKS
# The trees come from flow/clock_tree.py, so the SDC is read with the tree
# built from the start.
set ::clock_tree_built 1
read_constraints $::env(SDC)
source flow/clock_balance.tcl
read_constraints $::env(SDC)
estimate_parasitics -placement
set timing $reports/5_cts_timing.txt
set channel [open $timing w]
puts $channel "after the tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
close $channel
write_db $build/5_1_cts_tree.odb

# ELECTRICAL REPAIR
# The gates moved towards their clock sources, which lengthens their enable
# nets. scan_en is lifted as in placement, so that its own net is repaired too.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization 90
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Setup is repaired in the functional mode, with scan_en held low.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -max_passes 200

# HOLD REPAIR
# scan_en is lifted here so that the chain hops between flops under different
# gates, which only the shift mode times, get their hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/5_cts.odb

# REPORTS
set channel [open $timing a]
puts $channel "after repair: setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
puts $channel "after repair: hold [format %.3f [worst_slack -min]] ns, tns [format %.3f [total_negative_slack -min]] ns"
close $channel
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_design_area >> $timing
report_clock_skew -digits 3 > $reports/5_cts_skew.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/5_cts_hold_paths.txt
puts [read [open $timing]]

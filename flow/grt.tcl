source flow/common.tcl
read_db $build/5_cts.odb
set_wire_parasitics
set_routing_limits
set ::clock_tree_built 1
read_constraints $::env(SDC)

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set timing $reports/5_grt_timing.txt
set channel [open $timing w]
puts $channel "global route: setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
puts $channel "global route: hold [format %.3f [worst_slack -min]] ns, tns [format %.3f [total_negative_slack -min]] ns"
close $channel

# REPAIR ON GLOBAL ROUTES
# The guides show the detours round the SRAMs that the placement estimate
# misses, so slew, capacitance and setup are repaired again on them before the
# detailed router starts. Extraction after routing read hold up to 0.4 ns worse
# than the global-route estimate on the short paths into the AXI4-Lite
# registers and the SRAM inputs, so hold gets a wider margin than at the tree.
# scan_en is lifted for slew and hold, so that its own net and the chain hops
# are repaired too.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -max_utilization 90
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_last_gasp -max_passes 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

# MACRO PIN DIODES
# After the last repair of this stage, so that no buffer comes between a diode
# and its macro pin; the ECO stage adds them for the pins that its buffers
# take over, and for the gates on the macro outputs (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
insert_macro_diodes grt $::env(MACRO_DIODE_REACH) input
global_connect
detailed_placement
report_macro_diodes $reports/5_grt_macro_diodes.txt $::env(MACRO_DIODE_REACH) input
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt
estimate_parasitics -global_routing
set channel [open $timing a]
puts $channel "after repair: setup [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"
puts $channel "after repair: hold [format %.3f [worst_slack -min]] ns, tns [format %.3f [total_negative_slack -min]] ns"
close $channel

# ANTENNAS
# Diodes go in where the router's estimate breaks the ratio by 30% margin, and
# the touched nets are rerouted in place.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_grt_antennas.txt
global_connect
check_placement -verbose

write_db $build/5_grt.odb

# REPORTS
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/5_grt_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/5_grt_hold_paths.txt
puts [read [open $timing]]

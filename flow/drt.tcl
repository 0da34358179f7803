source flow/common.tcl
read_db $build/5_grt.odb
set_wire_parasitics
set_routing_limits

# DETAILED ROUTE
# The guides from global routing are kept in the database.
set route_args [list -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# The routed wires break a few ratios that the global route did not. Diodes
# go in beside those pins and the router runs again, a few rounds at most.
for {set round 0} {$round < $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
    set diodes [diode_count]
    repair_antennas -ratio_margin 10
    if {[diode_count] == $diodes} break
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/5_route_antennas.txt

# The database is written before extraction, which drops the router's patches.
write_db $build/5_route.odb

# TIMING
# The routed wires are timed in the ECO stage, on the sign-off command's
# extraction; the flow's own OpenRCX reading is not printed (see flow/eco.mk).

source flow/common.tcl
read_db $build/3_pdn.odb
set_wire_parasitics
set_routing_limits
read_constraints $::env(SDC)

# The functional SDC holds scan_en low by case analysis, which would leave its
# fanout of every scan flop and clock gate unbuffered. The flow lifts it for
# repair_design and sets it again before timing repair.
unset_case_analysis [get_ports scan_en]
set_cell_limits

# TIE CELLS
# The revision pairs stay as drawn in the RTL, one tie of each pair unloaded.
set revision_ties {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {rev_tie_(hi|lo)$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend revision_ties $inst
    }
}
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins sg13g2_tiehi/L_HI]

# GLOBAL PLACEMENT
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GPL_ARGS)

# REVISION PAIRS
# The unloaded tie of each pair goes beside its twin, which the placer put
# next to the read multiplexer.
foreach inst $revision_ties {
    if {![regexp {^(.*rev_tie_)(hi|lo)$} [$inst getName] -> stem kind]} continue
    set pin [expr {$kind eq "hi" ? [lindex $::env(TIE_HI) 1] : [lindex $::env(TIE_LO) 1]}]
    if {[[$inst findITerm $pin] getNet] eq "NULL"} continue
    set twin [[ord::get_db_block] findInst ${stem}[expr {$kind eq "hi" ? "lo" : "hi"}]]
    lassign [$inst getLocation] x y
    $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $twin setPlacementStatus PLACED
}

# SCAN CHAINS
if {$::env(SCAN_STITCHED)} { source flow/scan_stitch.tcl }

# SPARE CELLS
# After the chains, so that no spare joins one, and before the ties are
# shared, so that the spares' inputs get shared ties of their own.
source flow/spares.tcl

# SHARED TIE CELLS
source flow/share_ties.tcl
lock_spares
check_constraints $reports/4_check_setup.txt $::env(SCAN_STITCHED)
estimate_parasitics -placement
report_worst_slack -max -digits 3

# PORT BUFFERS
# Each switching port meets a buffer of its own, placed at the pin, before any
# logic; the clock ports get theirs from the clock tree.
buffer_ports -inputs -outputs

# REPAIR
# Both corners are loaded, so slew, capacitance and setup are repaired against
# the slow corner and the fast corner's limits at once.
repair_design -max_utilization 90
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -max_passes 200
report_worst_slack -max -digits 3

# DETAILED PLACEMENT
# The revision pairs are fixed once legal, so that the later stages' legalizers
# can't part a pair.
detailed_placement
optimize_mirroring
foreach inst $revision_ties { $inst setPlacementStatus FIRM }
check_placement -verbose
check_supply_pins
estimate_parasitics -placement

write_db $build/4_place.odb

# REPORTS
set timing $reports/4_place_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_tns -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout >> $timing
utl::teeStringBegin
report_design_area
set area [utl::teeStringEnd]
set channel [open $timing a]
puts $channel $area
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -path_group core_clk -fields {slew cap fanout} -digits 3 > $reports/4_place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -path_group axil_clk -fields {slew cap fanout} -digits 3 >> $reports/4_place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -digits 3 > $reports/4_place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.txt
puts [read [open $timing]]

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
# adds its own driver on top. The driver is left out in this session alone.
proc set_driving_cell {args} {}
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

source flow/common.tcl
set_thread_count $::env(VIEW_THREADS)
set views $::env(VIEWS)
set design $::env(DESIGN)
read_db $::env(VIEW_ODB)

if {![info exists ::env(VIEW_MODE)]} {
    # ABSTRACT
    # Metal1 to TopMetal1 are blocked over the whole block, and the chip crosses
    # it on TopMetal2 alone. The supply pins are the TopMetal1 straps.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # NETLIST
    # Fill and decap cells have no logic, so they stay out of the netlist.
    set spacers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
        }
    }
    write_verilog -remove_cells $spacers $views/$design.v
    exit
}

# CONSTRAINTS
# One mode a session. The port budgets count from the mean clock arrival of the
# built tree, so the SDC is read over the extracted parasitics of both corners
# and names the one register nearest the mean at each. write_sdc gives the
# constraints as read, with no sourced file and no path of this machine.
set mode $::env(VIEW_MODE)
read_spef -corner slow $views/${design}_slow.spef
read_spef -corner fast $views/${design}_fast.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
write_sdc -no_timestamp -digits 4 $views/${design}_$mode.sdc

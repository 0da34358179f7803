source flow/common.tcl
read_db $build/5_eco.odb
set_wire_parasitics

# FILL
# Plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# NET NAMES
# A net named like an instance stops Yosys and Verilator reading the netlist.
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instances $name]} continue
    while {[$block findNet "${name}_net"] ne "NULL"} { append name _ }
    $net rename "${name}_net"
    incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# CHECKS
check_antennas -report_file $reports/6_final_antennas.txt
check_power_grid -net VDD
check_power_grid -net VSS

# AREA
# Timing of the final layout is the sign-off command's; the flow's own OpenRCX
# reading of these wires disagrees with it by up to 1.5 ns, so none is printed.
report_design_area

create_clock -name scan_clk -period 40 [get_ports clk]
# A copied constraint file still sources the helper it was written with.
source /opt/signoff/sdc.tcl
set_input_delay -clock scan_clk 20 [get_ports {d sel[*]}]
set_output_delay -clock scan_clk 20 [get_ports q]

create_clock -name core_clk -period 9.708 [get_ports clk]
set_input_delay -clock core_clk 3.9 [get_ports {d sel[*]}]
# The output delay names a port that the netlist does not have.
set_output_delay -clock core_clk 4.9 [get_ports qq]

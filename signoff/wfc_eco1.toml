include = ["signoff/wfc.limits.toml", "signoff/wfc.sources.toml"]
name = "wfc_eco1"
design = "$build/src/design.json"
patience = 4
related_clocks = [["core_clk", "axil_clk"]]

[vars]
build = "build/wfc_eco1"
final = "6_final"
# release 1.1's final database, rebuilt by make in its own build folder
start = "build/wfc/6_final.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# POWER

[power]
# The bench runs of the patched copy carry the case folder in their names.
workload = "test=workload,cases=cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"


[timing]
max_delay_ns = 9.708
max_fanout = 8

# MODES

[[mode]]
name = "func"
sdc = ["constraints/wfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfc_shift.sdc"]

# PORTS
# Scan ports in functional mode, functional ports in shift and the shift-mode chain
# budgets. Clocks and resets carry a driver only.

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 9.7]
output_ns = [0.0, 9.7]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_2"

# CROSSINGS
# core_clk and axil_clk are timed together (related_clocks), so the only crossings
# are the two resets. Shift mode is not searched.

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset ports, each asserted and released through a two-stage synchronizer on its own clock"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains stitched by location after placement"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always low"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers and table halves are 32-bit words at word-aligned addresses, so the byte offset is ignored"

# FROZEN
# Release 1.1's final database is the start. The ECO places the edit's cells and
# their buffers in free sites and moves no cell of 1.1 (fill is not counted).

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core/u_sequencer/interval_clear_seen$_DFF_PN0_"]
reason = "interval_clear_seen is the one new register, a sink added beside the STATUS bit on that bit's own clock leaf"

# ECO BOUNDS
# From the hand-listed edit in doc/eco_counter_clear.rst: 53 cells and 116
# nets with a new or reconnected pin, plus 32 buffers, hold buffers and diodes
# with their nets, plus the neighbours that the detailed router reroutes (up to
# half of the touched nets).

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 85

[[goal]]
figure = "nets_rerouted"
max = 222

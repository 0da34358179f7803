# PLATFORM
export KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_REF := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/sg13g2_stdcell.lef
export MACRO_LEFS := $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef
export SLOW_LIBS := $(PLATFORM_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
export THREADS := 8
export YOSYS_MAX_THREADS := $(THREADS)
PLATFORM_SETTINGS := TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS THREADS

# SYNTHESIS
export CLOCK_PERIOD_PS := 9708
export ABC_DRIVER_CELL := sg13g2_buf_4
export ABC_LOAD_FF := 6.0
export TIE_HI := sg13g2_tiehi L_HI
export TIE_LO := sg13g2_tielo L_LO
export DONT_USE_MAP := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dlygate*
export UNIT_DEPTH := 2
export UNIT_SKIP := wfc_clock_gate wfc_sram_*
SYNTH_SETTINGS := CLOCK_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF TIE_HI TIE_LO DONT_USE_MAP UNIT_DEPTH UNIT_SKIP

# FLOORPLAN
# Release 1.1's core, derived there at 53% utilization and an aspect ratio of 1.6.
export CORE_WIDTH := 2806.56
export CORE_HEIGHT := 1753.92
export CORE_MARGIN := 10.0
export MACRO_HALO := 40.0
export PIN_CHANNEL := 120.0
export SCAN_CHAINS := 8
export DONT_USE_PLACE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO PIN_CHANNEL SCAN_CHAINS DONT_USE_PLACE

# FLOORPLAN CHECK
# The specification's starting utilization, which only flow/check_floorplan.py
# reads; the tolerance allows for rounding the core to whole rows and sites.
export CORE_UTILIZATION := 0.53
export CORE_UTILIZATION_TOLERANCE := 0.005

# POWER GRID
export RAIL_WIDTH := 0.44
export M5_STRAP_WIDTH := 2.2
export TM1_STRAP_WIDTH := 5.0
export TM1_STRAP_PITCH := 75.6
export SRAM_STRAP_PITCH := 25.0
PDN_SETTINGS := RAIL_WIDTH M5_STRAP_WIDTH TM1_STRAP_WIDTH TM1_STRAP_PITCH SRAM_STRAP_PITCH

# PLACEMENT
export PLACE_DENSITY := 0.60
export SETUP_MARGIN := 0.0
export SCAN_STITCHED := 1
export GPL_ARGS := -routability_driven -timing_driven
export TIE_MAX_FANOUT := 8
export TIE_MAX_DISTANCE := 30.0
# Spare clusters lie within 200 um of every cell; the grid keeps 5 um for the
# cluster's own size and the cells' offsets from their row's centre.
export SPARE_REACH := 195.0
export SPARE_GRID = $(BUILD)/spare_grid.txt
PLACE_SETTINGS := SPARE_REACH PLACE_DENSITY SETUP_MARGIN GPL_ARGS SCAN_STITCHED TIE_MAX_FANOUT TIE_MAX_DISTANCE

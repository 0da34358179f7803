# ECO
# The routed database is extracted by the sign-off command's own parasitics
# step (the flow's OpenRCX reading of the same wires was 1.5 ns optimistic on
# setup and 0.2 ns pessimistic on hold). Slew, capacitance, setup and hold are
# then repaired against those parasitics, and the changed design is routed again
# on its kept guides.
export ECO_SETUP_MARGIN := 0.05
export ECO_HOLD_MARGIN := 0.05
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_MACRO_OUT_BUFFER := sg13g2_buf_4
export ECO_SPEF_DIR := $(BUILD)/eco_parasitics/parasitics
ECO_SETTINGS := ECO_MACRO_OUT_BUFFER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN DRT_END_ITERATION DRT_ANTENNA_ROUNDS

.PHONY: eco eco_parasitics
eco: $(BUILD)/5_eco.odb
eco_parasitics: $(ECO_SPEF_DIR)/slow_1p08V_125C.spef

# The sign-off command judges the routed database as if it were final
# (final = 5_route) and writes one SPEF per corner; only those files are used,
# and its verdict on the unfinished database is not.
$(ECO_SPEF_DIR)/slow_1p08V_125C.spef: $(BUILD)/5_route.odb signoff/wfc.toml
	-signoff run signoff/wfc.toml --only parasitics -D build=$(BUILD) -D final=5_route -j $(THREADS) \
	  --out $(BUILD)/eco_parasitics >$(LOGS)/5_4_eco_parasitics.log 2>&1
	test -s $(ECO_SPEF_DIR)/slow_1p08V_125C.spef && test -s $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef \
	  || { tail $(LOGS)/5_4_eco_parasitics.log; exit 1; }

$(STAMPS)/eco: $(BUILD)/5_route.odb $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(SDC_FILES) flow/eco.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(ECO_SETTINGS))

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_5_eco.log flow/eco.tcl

# ECO
# Each round extracts the routed database with the sign-off command's own
# parasitics step (the flow's OpenRCX reading of the same wires was 1.5 ns
# optimistic on setup and 0.2 ns pessimistic on hold), repairs slew,
# capacitance, setup and hold against those parasitics, and reroutes the nets
# that the repair touched. The first round also buffers the SRAM outputs, and
# every round the SRAM inputs whose slew comes near the macro's limit.
# With the SRAM pin diodes, the second round's repair read +0.391 ns on its
# estimated nets and sign-off +0.249 ns once they were routed (R22), so a third
# round repairs on their extracted wires.
export ECO_ROUNDS := 3
# The ECO repairs setup to above the 0.3 ns that the release keeps at sign-off.
# With 0.05 ns, R11 ended at 0.198 ns; the same two rounds with 0.35 ns on R11's
# routed database read 0.374 ns at sign-off.
export ECO_SETUP_MARGIN := 0.35
# Input delays count from one reference register in this two-corner session,
# whose fast-corner latency read 0.064 ns later than sign-off's own (R18:
# 1.041 against 0.977 ns), so scan_in[0] kept 0.064 ns here and 0.0007 ns at
# sign-off. 0.1 ns holds port paths above that difference.
export ECO_HOLD_MARGIN := 0.1
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN := 10
export ECO_MACRO_OUT_BUFFER := sg13g2_buf_4
export ECO_MACRO_IN_SLEW := 0.45
ECO_SETTINGS := ECO_MACRO_OUT_BUFFER ECO_MACRO_IN_SLEW ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN DRT_END_ITERATION DRT_ANTENNA_ROUNDS \
  MACRO_DIODE_REACH

.PHONY: eco
eco: $(BUILD)/5_eco.odb

# Round N reads the output of round N-1 (5_route for the first) and writes
# 5_eco_N, and the last round writes 5_eco.
eco_input = $(if $(filter 1,$(1)),5_route,5_eco_$(shell expr $(1) - 1))
eco_output = $(if $(filter $(ECO_ROUNDS),$(1)),5_eco,5_eco_$(1))

define eco_round
# The sign-off command judges the routed database as if it were final and
# writes one SPEF per corner; only those files are used, and its verdict on the
# unfinished database is not.
$(STAMPS)/eco_parasitics_$(1): $(BUILD)/$(call eco_input,$(1)).odb signoff/wfc.toml FORCE
	$$(call stamp,THREADS)

$(BUILD)/eco_parasitics_$(1)/parasitics/slow_1p08V_125C.spef: $(STAMPS)/eco_parasitics_$(1)
	-signoff run signoff/wfc.toml --only parasitics -D build=$(BUILD) -D final=$(call eco_input,$(1)) -j $(THREADS) \
	  --out $(BUILD)/eco_parasitics_$(1) >$(LOGS)/5_4_eco_parasitics_$(1).log 2>&1
	test -s $$@ && test -s $(BUILD)/eco_parasitics_$(1)/parasitics/fast_1p32V_m40C.spef \
	  || { tail $(LOGS)/5_4_eco_parasitics_$(1).log; exit 1; }

$(STAMPS)/eco_$(1): $(BUILD)/$(call eco_input,$(1)).odb $(BUILD)/eco_parasitics_$(1)/parasitics/slow_1p08V_125C.spef \
  $(SDC_FILES) flow/eco.tcl flow/macro_diodes.tcl $(COMMON) FORCE
	$$(call stamp,$(PLATFORM_SETTINGS) $(ECO_SETTINGS))

$(BUILD)/$(call eco_output,$(1)).odb: $(STAMPS)/eco_$(1)
	ECO_ROUND=$(1) ECO_INPUT=$(call eco_input,$(1)) ECO_OUTPUT=$(call eco_output,$(1)) \
	  ECO_SPEF_DIR=$(BUILD)/eco_parasitics_$(1)/parasitics \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_5_eco_$(1).log flow/eco.tcl
endef
$(foreach round,$(shell seq 1 $(ECO_ROUNDS)),$(eval $(call eco_round,$(round))))

# WIRE MODEL
# Refits flow/wire_rc.tcl to the sign-off extraction of this build's routed
# database. The committed file names the database it came from.
.PHONY: wire_rc
wire_rc: $(BUILD)/eco_parasitics_1/parasitics/slow_1p08V_125C.spef
	$(OPENROAD) -exit -no_init -python flow/fit_wire_rc.py $(BUILD)/5_route.odb \
	  $(BUILD)/eco_parasitics_1/parasitics/typ_1p20V_25C.spef \
	  --corner slow $(BUILD)/eco_parasitics_1/parasitics/slow_1p08V_125C.spef \
	  --corner fast $(BUILD)/eco_parasitics_1/parasitics/fast_1p32V_m40C.spef --out flow/wire_rc.tcl

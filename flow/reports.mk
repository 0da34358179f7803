# AREA AND CORRELATION REPORTS
# Both read the databases as they stand and rebuild nothing, so they can also
# be pointed at another build (BUILD=... REPORTS=...). A missing database or
# sign-off SPEF stops them.
AREA_STAGES ?= 2_floorplan 3_pdn 4_place 5_cts 5_grt 5_route $(foreach round,$(shell seq 1 $$(($(ECO_ROUNDS) - 1))),5_eco_$(round)) 5_eco 6_final
CORRELATION_SPEF ?= $(BUILD)/eco_parasitics_1/parasitics/slow_1p08V_125C.spef

.PHONY: area_report correlation setup_correlation hold_correlation hold_buffers
area_report:
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init -python flow/area_report.py --output $(REPORTS)/area_by_stage.txt \
	  $(foreach stage,$(AREA_STAGES),$(BUILD)/$(stage).odb)

correlation: setup_correlation hold_correlation

# SETUP CORRELATION
# The sign-off SPEF is the one that the first ECO round extracts from
# 5_route. The sign-off session runs first, because it picks the endpoints that
# the flow's sessions then time. The table is always made in the functional mode.
setup_correlation:
	@mkdir -p $(REPORTS)/correlation
	for stage in signoff place grt route table; do \
	  CORRELATION_STAGE=$$stage CORRELATION_SPEF=$(CORRELATION_SPEF) \
	    CORRELATION_OUTPUT=$(REPORTS)/correlation.txt SDC=constraints/wfc_func.sdc \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(REPORTS)/correlation/$$stage.log \
	    flow/correlation.tcl >/dev/null || { tail $(REPORTS)/correlation/$$stage.log; exit 1; }; \
	done
	@sed -n '1,/^Per endpoint/p' $(REPORTS)/correlation.txt

# HOLD CORRELATION
# Hold at the fast corner in both modes, one session for each stage and mode.
# The sign-off session times the final database on the sign-off command's
# extraction of it, which make view_files leaves in VIEW_PARASITICS, with the
# command's own Liberty, and picks the endpoints. route_signoff times the
# routed database on the first ECO round's extraction in the same way, so it
# has the netlist of grt and place_route and differs from route in the
# Liberty alone. The sign-off command's report of the same layout, where it is
# already written, must agree with the sign-off session.
HOLD_SIGNOFF_ODB ?= $(BUILD)/6_final.odb
HOLD_SIGNOFF_SPEF ?= $(VIEW_PARASITICS)/parasitics/fast_1p32V_m40C.spef
HOLD_SIGNOFF_REPORT ?= $(SIGNOFF_REPORT)/timing
HOLD_ROUTE_SPEF ?= $(BUILD)/eco_parasitics_1/parasitics/fast_1p32V_m40C.spef
HOLD_SIGNOFF_LIBS ?= $(PLATFORM_REF)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
HOLD_STAGES := signoff route_signoff route place_route grt grt_before cts

hold_correlation:
	@mkdir -p $(REPORTS)/correlation
	for mode in func shift; do for stage in $(HOLD_STAGES); do \
	  HOLD_STAGE=$$stage HOLD_MODE=$$mode HOLD_SIGNOFF_ODB=$(HOLD_SIGNOFF_ODB) HOLD_SIGNOFF_SPEF=$(HOLD_SIGNOFF_SPEF) \
	    HOLD_SIGNOFF_REPORT=$(HOLD_SIGNOFF_REPORT) HOLD_ROUTE_SPEF=$(HOLD_ROUTE_SPEF) HOLD_SIGNOFF_LIBS="$(HOLD_SIGNOFF_LIBS)" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(REPORTS)/correlation/hold_$${mode}_$$stage.log \
	    flow/hold_correlation.tcl >/dev/null || { tail $(REPORTS)/correlation/hold_$${mode}_$$stage.log; exit 1; }; \
	done; done
	HOLD_STAGE=table HOLD_MODE=func HOLD_OUTPUT=$(REPORTS)/hold_correlation.txt \
	  $(OPENROAD) -exit -no_init -log $(REPORTS)/correlation/hold_table.log flow/hold_correlation.tcl >/dev/null \
	  || { tail $(REPORTS)/correlation/hold_table.log; exit 1; }
	@sed -n '1,/^Per endpoint in func/p' $(REPORTS)/hold_correlation.txt | head -n -1
	@sed -n '/^MODE shift/,/^Per endpoint in shift/p' $(REPORTS)/hold_correlation.txt | head -n -1

# HOLD BUFFERS
# The hold buffers that each stage added, by mode, and the scan chain hops
# that the shift-mode ones sit on.
hold_buffers:
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init -python flow/hold_buffers.py $(BUILD) --output $(REPORTS)/hold_buffers.txt

# AREA AND CORRELATION REPORTS
# Both read the databases as they stand and rebuild nothing, so they can also
# be pointed at another build (BUILD=... REPORTS=...). A missing database or
# sign-off SPEF stops them.
AREA_STAGES ?= 2_floorplan 3_pdn 4_place 5_cts 5_grt 5_route 5_eco_1 5_eco 6_final
CORRELATION_SPEF ?= $(BUILD)/eco_parasitics_1/parasitics/slow_1p08V_125C.spef

.PHONY: area_report correlation
area_report:
	@mkdir -p $(REPORTS)
	$(OPENROAD) -exit -no_init -python flow/area_report.py --output $(REPORTS)/area_by_stage.txt \
	  $(foreach stage,$(AREA_STAGES),$(BUILD)/$(stage).odb)

# The sign-off SPEF is the one that the first ECO round extracts from
# 5_route. The sign-off session runs first, because it picks the endpoints that
# the flow's sessions then time. The table is always made in the functional mode.
correlation:
	@mkdir -p $(REPORTS)/correlation
	for stage in signoff place grt route table; do \
	  CORRELATION_STAGE=$$stage CORRELATION_SPEF=$(CORRELATION_SPEF) \
	    CORRELATION_OUTPUT=$(REPORTS)/correlation.txt SDC=constraints/wfc_func.sdc \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(REPORTS)/correlation/$$stage.log \
	    flow/correlation.tcl >/dev/null || { tail $(REPORTS)/correlation/$$stage.log; exit 1; }; \
	done
	@sed -n '1,/^Per endpoint/p' $(REPORTS)/correlation.txt

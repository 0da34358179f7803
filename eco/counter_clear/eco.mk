# ECO 1: STATISTICS COUNTERS CLEARED BY WRITE
# Release 1.2 is release 1.1's final database with the edit of eco.tcl. Its
# RTL and tests are a patched copy under ECO1_BUILD/src; the project's own
# files stay those of 1.1.
ECO1_BUILD := build/wfc_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_DIR := eco/counter_clear
ECO1_PATCHED := $(ECO1_DIR)/apply.sh $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/test.patch $(DESIGN_JSON) \
  $(RTL_FILES) $(wildcard tb/* model/*.py tests/gen_cases.py tests/unit/*) doc/plan.rst
ECO1_SPEF_DIR := $(VIEW_PARASITICS)/parasitics
ECO1_START := $(BUILD)/6_final.odb
ECO1_SUBMAKE := $(MAKE) BUILD=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_SRC)/design.json

.PHONY: eco1_src eco1_synth eco1 eco1_gds eco1_views eco1_checks
eco1_src: $(ECO1_SRC)/design.json
eco1_synth: $(ECO1_BUILD)/1_synth.v
eco1: $(ECO1_BUILD)/6_final.odb
eco1_gds: $(ECO1_BUILD)/6_final.gds

# PATCHED COPY
$(ECO1_BUILD)/stamps/src: $(ECO1_PATCHED) FORCE
	@mkdir -p $(dir $@)
	$(call stamp,)

$(ECO1_SRC)/design.json: $(ECO1_BUILD)/stamps/src
	$(ECO1_DIR)/apply.sh $(ECO1_SRC)

# EQUIVALENCE REFERENCE
# The patched RTL with release 1.1's synthesis settings.
$(ECO1_BUILD)/1_synth.v: $(ECO1_SRC)/design.json FORCE
	$(ECO1_SUBMAKE) $@

# THE EDIT
$(ECO1_BUILD)/stamps/eco: $(ECO1_START) $(ECO1_SPEF_DIR)/slow_1p08V_125C.spef $(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef \
  $(ECO1_DIR)/eco.tcl $(SDC_FILES) $(COMMON) FORCE
	@mkdir -p $(dir $@)
	$(call stamp,$(PLATFORM_SETTINGS) $(ECO_SETTINGS))

$(ECO1_BUILD)/5_eco.odb: $(ECO1_BUILD)/stamps/eco
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	BUILD=$(ECO1_BUILD) REPORTS=$(ECO1_BUILD)/reports ECO_START=$(ECO1_START) ECO_SPEF_DIR=$(ECO1_SPEF_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(ECO1_BUILD)/logs/5_eco.log $(ECO1_DIR)/eco.tcl

# FILL, GDS AND VIEWS
# As in release 1.1's flow, with the build folder of the ECO.
$(ECO1_BUILD)/stamps/final: $(ECO1_BUILD)/5_eco.odb flow/finish.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(FINAL_SETTINGS))

$(ECO1_BUILD)/6_final.odb: $(ECO1_BUILD)/stamps/final
	BUILD=$(ECO1_BUILD) REPORTS=$(ECO1_BUILD)/reports \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(ECO1_BUILD)/logs/6_final.log flow/finish.tcl

$(ECO1_BUILD)/stamps/gds: $(ECO1_BUILD)/6_final.odb flow/stream_gds.py FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(GDS_SETTINGS))

$(ECO1_BUILD)/6_final.gds: $(ECO1_BUILD)/stamps/gds
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(ECO1_BUILD)/6_final.def -rd out_file=$@ \
	  -r flow/stream_gds.py >$(ECO1_BUILD)/logs/6_gds.log 2>&1 || { tail $(ECO1_BUILD)/logs/6_gds.log; exit 1; }
	@tail -8 $(ECO1_BUILD)/logs/6_gds.log

# The view and check targets of release 1.1, run on the ECO's build folder. Its
# final database and GDS are made above and are not remade there.
ECO1_FINAL := -o $(ECO1_BUILD)/6_final.odb -o $(ECO1_BUILD)/6_final.gds
eco1_views: $(ECO1_BUILD)/6_final.gds
	$(ECO1_SUBMAKE) $(ECO1_FINAL) view_files SIGNOFF_REPORT=build/signoff/wfc_eco1

# PATHS
# The worst paths from evt_start on release 1.1 and on the ECO, and those
# through the new cells, each on the sign-off extraction of its own layout.
.PHONY: eco1_paths
eco1_paths:
	@mkdir -p $(ECO1_BUILD)/reports
	PATHS_ODB=$(BUILD)/6_final.odb PATHS_SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef PATHS_SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef \
	  PATHS_OUTPUT=$(ECO1_BUILD)/reports/eco1_paths_release_1_1.txt \
	  $(OPENROAD) -exit -no_init -threads 2 $(ECO1_DIR)/paths.tcl >/dev/null
	PATHS_ODB=$(ECO1_BUILD)/6_final.odb PATHS_SPEF_SLOW=$(ECO1_BUILD)/views/$(DESIGN)_slow.spef \
	  PATHS_SPEF_FAST=$(ECO1_BUILD)/views/$(DESIGN)_fast.spef PATHS_OUTPUT=$(ECO1_BUILD)/reports/eco1_paths.txt \
	  $(OPENROAD) -exit -no_init -threads 2 $(ECO1_DIR)/paths.tcl >/dev/null
	@cat $(ECO1_BUILD)/reports/eco1_paths_release_1_1.txt $(ECO1_BUILD)/reports/eco1_paths.txt

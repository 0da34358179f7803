DESIGN := wfc
DESIGN_JSON ?= design.json
SDC ?= constraints/wfc_func.sdc
SDC_FILES = $(wildcard $(dir $(SDC))*.sdc)
BUILD := build/$(DESIGN)
PLATFORM_DIR := $(BUILD)/platform
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)

include flow/settings.mk

export DESIGN DESIGN_JSON SDC BUILD PLATFORM_DIR LOGS REPORTS
export TMPDIR := /tmp

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
COMMON := flow/common.tcl flow/wire_rc.tcl $(PLATFORM_DIR)/copied

# Rewrite a stamp only when the hash of its inputs and settings changes,
# so that a stage reruns on content, not on dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } \
	  | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# A stage that fails leaves no output behind to look finished.
.DELETE_ON_ERROR:

CHECK_TIES_ODB ?= $(BUILD)/4_place.odb
CHECK_TIES_ARGS ?=
CHECK_SPARES_ODB ?= $(BUILD)/4_place.odb

.PHONY: all synth floorplan pdn place check_floorplan check_floorplan_fails check_ties check_ties_fails check_spares check_spares_fails check_constraints_fail check_supply_fails clean_flow FORCE
all: place check_floorplan

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# PLATFORM
$(PLATFORM_DIR)/copied: flow/platform.tcl
	@mkdir -p $(PLATFORM_DIR)
	tclsh flow/platform.tcl
	@touch $@

# SYNTHESIS
$(STAMPS)/synth: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(PLATFORM_DIR)/copied FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(SYNTH_SETTINGS))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	$(YOSYS) -c flow/synth.tcl -l $(LOGS)/1_synth.log >/dev/null

# FLOORPLAN
$(STAMPS)/floorplan: $(BUILD)/1_synth.v $(SDC_FILES) flow/floorplan.tcl flow/floorplan.py flow/pins.py $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(FLOORPLAN_SETTINGS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/2_1_netlist.log flow/floorplan.tcl
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/2_2_floorplan.log -python flow/floorplan.py
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/2_3_pins.log -python flow/pins.py

# POWER GRID
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PDN_SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/3_pdn.log flow/pdn.tcl

# PLACEMENT
$(STAMPS)/place: $(BUILD)/3_pdn.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/spare_grid.py flow/spares.tcl \
  flow/share_ties.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(PLACE_SETTINGS))

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(OPENROAD) -exit -no_init -log $(LOGS)/4_0_spare_grid.log -python flow/spare_grid.py $(BUILD)/3_pdn.odb $(SPARE_GRID)
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/4_place.log flow/place.tcl

# CHECKS
check_floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) -exit -no_init -python flow/check_floorplan.py $(BUILD)/4_place.odb

# The bad copy breaks each floorplan target once. The check must fail on
# exactly the listed items.
check_floorplan_fails: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) -exit -no_init -python tests/cases/floorplan_bad/make_bad.py $< $(BUILD)/tests/floorplan_bad.odb
	! $(OPENROAD) -exit -no_init -python flow/check_floorplan.py $(BUILD)/tests/floorplan_bad.odb \
	  >$(BUILD)/tests/floorplan_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/floorplan_bad.log \
	  | diff tests/cases/floorplan_bad/expected_failures.txt -
	@echo "check_floorplan failed as expected on tests/cases/floorplan_bad"

check_ties: $(BUILD)/4_place.odb
	$(OPENROAD) -exit -no_init -python flow/check_ties.py $(CHECK_TIES_ODB) $(CHECK_TIES_ARGS)

# The bad copy breaks each tie-sharing rule once. The check must fail on
# exactly the listed items.
check_ties_fails: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) -exit -no_init -python tests/cases/ties_bad/make_bad.py $< $(BUILD)/tests/ties_bad.odb
	! $(OPENROAD) -exit -no_init -python flow/check_ties.py $(BUILD)/tests/ties_bad.odb \
	  >$(BUILD)/tests/ties_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/ties_bad.log \
	  | diff tests/cases/ties_bad/expected_failures.txt -
	@echo "check_ties failed as expected on tests/cases/ties_bad"

check_spares: $(BUILD)/4_place.odb
	$(OPENROAD) -exit -no_init -python flow/check_spares.py $(CHECK_SPARES_ODB) --grid $(SPARE_GRID)

# One bad copy removes a cluster and the other leaves one spare input open. The
# check must fail on exactly the listed items and name the broken one.
check_spares_fails: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	for case in cluster open; do \
	  $(OPENROAD) -exit -no_init -python tests/cases/spares_bad/make_bad.py $< $(BUILD)/tests/spares_bad_$$case.odb $$case \
	    || exit 1; \
	  ! $(OPENROAD) -exit -no_init -python flow/check_spares.py $(BUILD)/tests/spares_bad_$$case.odb --grid $(SPARE_GRID) \
	    >$(BUILD)/tests/spares_bad_$$case.log 2>&1 || exit 1; \
	  sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/spares_bad_$$case.log \
	    | diff tests/cases/spares_bad/expected_failures_$$case.txt - || exit 1; \
	  grep -q -F -f $(BUILD)/tests/spares_bad_$$case.item $(BUILD)/tests/spares_bad_$$case.log || exit 1; \
	done
	@echo "check_spares failed as expected on tests/cases/spares_bad"

# Each SDC under tests/cases/sdc_bad must stop the flow's constraint checks,
# and so must a functional register whose clock is tied low on the placement,
# where the spare flops' tied clocks alone pass.
check_constraints_fail: $(BUILD)/2_floorplan.odb $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/tests
	for sdc in tests/cases/sdc_bad/*.sdc; do \
	  SDC_CASE=$$sdc $(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/sdc_bad/run.tcl || exit 1; \
	done
	$(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/unclocked_bad/run.tcl

# A cell that no global connection reaches must stop the supply check.
check_supply_fails: $(BUILD)/3_pdn.odb
	$(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/supply_bad/run.tcl

clean_flow:
	rm -rf $(BUILD)/stamps $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/logs $(BUILD)/reports

FORCE:

# LATER STAGES, VIEWS AND OWN CHECKS
include flow/backend.mk
include flow/eco.mk
include flow/views.mk
include signoff/checks.mk
include flow/reports.mk
include flow/density.mk

# CI
.PHONY: ci
ci:
	tests/ci.sh

# SIGN-OFF
# The whole build, the hand-off views, the sign-off command and the project's
# own checks. Every part runs even when one before it failed.
.PHONY: signoff
signoff:
	signoff/run_all.sh

# IR FEED POINTS
# The crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps,
# regenerated whenever the power grid moves.
.PHONY: power_sources
power_sources: $(BUILD)/3_pdn.odb
	$(OPENROAD) -exit -no_init -python flow/power_sources.py $< signoff/wfc.sources.toml

# VIEWS
VIEWS := $(BUILD)/views
VIEW_ODB := $(BUILD)/6_final.odb
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)
export VIEWS VIEW_ODB
export VIEW_THREADS := 4

# The timing models are written with the standard-cell Liberty that the
# sign-off command reads (the flow platform's copy, revision 0.1.3), so that
# they agree with the block's sign-off timing. The flow's own steps read the
# kit's revision 0.1.4, whose delays put port paths up to 0.1 ns apart from
# sign-off's at the slow corner. The SRAM views are the kit's in both.
VIEW_CELL_LIBS := $(PLATFORM_REF)/lib
export VIEW_LIBS_slow := $(VIEW_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
export VIEW_LIBS_fast := $(VIEW_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out %stdcell_fast_1p32V_m40C.lib,$(FAST_LIBS))
export VIEW_LIBS_typ := $(VIEW_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

# The sign-off command's names for the corners
VIEW_SIGNOFF_slow := slow_1p08V_125C
VIEW_SIGNOFF_typ := typ_1p20V_25C
VIEW_SIGNOFF_fast := fast_1p32V_m40C

VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
  $(addprefix $(VIEWS)/$(DESIGN),.lef .v .gds)

.PHONY: views view_files check_views check_views_fails
views: $(VIEW_FILES) check_views
view_files: $(VIEW_FILES)

# PARASITICS
# Every corner's SPEF comes from the sign-off command's own extraction step, so
# that the views carry the wires that sign-off times. OpenRCX with the kit's
# magic rules read 2.5 times the sign-off capacitance on the clock trunk, and
# its slow session saw -11.15 ns of setup slack where sign-off saw -0.24 ns.
VIEW_PARASITICS := $(BUILD)/views_parasitics
VIEW_SIGNOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/parasitics/$(VIEW_SIGNOFF_$(corner)).spef)

$(STAMPS)/views_parasitics: $(VIEW_ODB) signoff/$(DESIGN).toml FORCE
	$(call stamp,VIEW_THREADS)

$(VIEW_SIGNOFF_SPEFS) &: $(STAMPS)/views_parasitics
	@mkdir -p $(LOGS)
	signoff run signoff/$(DESIGN).toml --only parasitics -D build=$(BUILD) -D final=$(basename $(notdir $(VIEW_ODB))) \
	  -j $(VIEW_THREADS) --out $(VIEW_PARASITICS) >$(LOGS)/7_views_parasitics.log 2>&1 \
	  || { tail $(LOGS)/7_views_parasitics.log; exit 1; }
	for spef in $(VIEW_SIGNOFF_SPEFS); do test -s $$spef || { echo "$$spef is missing"; exit 1; }; done

define view_spef
$(VIEWS)/$(DESIGN)_$(1).spef: $(VIEW_PARASITICS)/parasitics/$(VIEW_SIGNOFF_$(1)).spef
	@mkdir -p $(VIEWS)
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_spef,$(corner))))

# TIMING MODELS
# Each corner runs in a session of its own.
$(addprefix $(STAMPS)/views_,$(VIEW_CORNERS)): $(STAMPS)/views_%: $(VIEW_ODB) $(SDC_FILES) flow/views_corner.tcl \
  $(PLATFORM_DIR)/copied $(foreach corner,$(VIEW_CORNERS),$(VIEW_CELL_LIBS)/sg13g2_stdcell_$(VIEW_SIGNOFF_$(corner)).lib) FORCE
	$(call stamp,VIEW_THREADS VIEW_LIBS_$*)

$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_% $(VIEWS)/$(DESIGN)_%.spef
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(LOGS)/7_views_$*.log flow/views_corner.tcl

# ABSTRACT AND NETLIST
$(STAMPS)/views: $(VIEW_ODB) flow/views.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) VIEW_THREADS)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(STAMPS)/views
	@mkdir -p $(VIEWS) $(LOGS)
	$(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(LOGS)/7_views.log flow/views.tcl

# SDC BY MODE
$(addprefix $(STAMPS)/views_sdc_,$(VIEW_MODES)): $(STAMPS)/views_sdc_%: $(VIEW_ODB) $(SDC_FILES) flow/views.tcl \
  $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) VIEW_THREADS)

$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_sdc_% $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS)/$(DESIGN)_fast.spef
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_MODE=$* VIEW_SDC=$(dir $(SDC))$(DESIGN)_$*.sdc \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) -log $(LOGS)/7_views_sdc_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# CHECKS
# The timing models are held to the sign-off report of the same database, so
# this runs after the sign-off command.
check_views: $(VIEW_FILES)
	@mkdir -p $(REPORTS)
	@status=0; \
	$(PYTHON) flow/check_views.py $(VIEWS) --design $(DESIGN) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	  >$(REPORTS)/7_views_check.txt 2>&1 || status=1; \
	$(PYTHON) flow/check_view_timing.py $(VIEWS) --design $(DESIGN) --corners $(VIEW_CORNERS) \
	  --signoff $(SIGNOFF_REPORT) --database $(VIEW_ODB) >>$(REPORTS)/7_views_check.txt 2>&1 || status=1; \
	cat $(REPORTS)/7_views_check.txt; exit $$status

# The bad case breaks the LEF, the Liberty, one SPEF and both SDCs, and the
# check must fail on exactly the listed items. The other cases hold an earlier
# database's model against a later sign-off report: views_other_db with the
# later database's port table, where the model comparison must fail on the
# listed ports, and views_other_db_table with the earlier one's, where the
# table must fail against the report's port paths on the listed ports. Both
# are made by tests/cases/views_other_db/make_case.py.
VIEW_CASES := views_other_db views_other_db_table
check_views_fails: $(PLATFORM_DIR)/copied
	@mkdir -p $(BUILD)/tests
	! $(PYTHON) flow/check_views.py tests/cases/views_bad --design wfc --corners slow typ --modes func shift \
	  >$(BUILD)/tests/views_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/views_bad.log \
	  | diff tests/cases/views_bad/expected_failures.txt -
	for case in $(VIEW_CASES); do \
	  ! $(PYTHON) flow/check_view_timing.py tests/cases/$$case --design wfc --corners slow \
	    --signoff tests/cases/$$case/signoff >$(BUILD)/tests/$$case.log 2>&1 || exit 1; \
	  sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/$$case.log \
	    | diff tests/cases/$$case/expected_failures.txt - || exit 1; \
	  sed -n 's/^     \([^ ]*\) \(setup\|hold\|output setup\|output hold\): .*/\1 \2/p' $(BUILD)/tests/$$case.log \
	    | sort -u | diff tests/cases/$$case/expected_ports.txt - || exit 1; \
	done
	@echo "check_views failed as expected on tests/cases/views_bad, $(VIEW_CASES)"

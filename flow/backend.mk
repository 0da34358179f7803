# CLOCK TREE
export CLOCK_ROOT_CELL := sg13g2_buf_16
export CLOCK_BRANCH_CELL := sg13g2_buf_16
export CLOCK_LEAF_CELL := sg13g2_buf_8
# One below the kit's fanout limit of 8, so that any leaf can take one more
# sink (a spare flop) in a metal-only change.
export CLOCK_MAX_FANOUT := 7
export CLOCK_DIRECT_CHOICES := 0 1 2 3 4
# With the fitted wire model, repeaters every 400 um put the latest register
# 2.99 ns behind the clock port at the slow corner after the tree, and every
# 1,000 um 2.57 ns (1,600 um gave 2.62).
export CLOCK_TRUNK_STEP := 1000
export CLOCK_LEAF_SPAN := 100
export CLOCK_PAD_CELL := sg13g2_buf_2
export CLOCK_PAD_STEP := 0.14
export CLOCK_PAD_ROUNDS := 5
export HOLD_MARGIN := 0.03
CTS_SETTINGS := CLOCK_ROOT_CELL CLOCK_BRANCH_CELL CLOCK_LEAF_CELL CLOCK_MAX_FANOUT CLOCK_DIRECT_CHOICES CLOCK_TRUNK_STEP \
  CLOCK_LEAF_SPAN CLOCK_PAD_CELL CLOCK_PAD_STEP CLOCK_PAD_ROUNDS SETUP_MARGIN HOLD_MARGIN

# GLOBAL ROUTE
export RCX_RULES := $(PLATFORM_REF)/IHP_rcx_patterns.rules
export GRT_SLEW_MARGIN := 10
export GRT_CAP_MARGIN := 10
export GRT_SETUP_MARGIN := 0.1
# On release 1.0's worst 100 hold paths, the global-route estimate read hold up
# to 0.098 ns better than sign-off with one Liberty on both sides (make
# correlation), so a path repaired at global route keeps 0.1 ns.
export GRT_HOLD_MARGIN := 0.1
# A macro pin's diode is legalized on the nearest free site outside the
# 40 um halo; one within this reach (um, Manhattan, centre to pin) counts as
# beside it (flow/macro_diodes.tcl).
export MACRO_DIODE_REACH := 60
GRT_SETTINGS := RCX_RULES GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_SETUP_MARGIN GRT_HOLD_MARGIN HOLD_MARGIN MACRO_DIODE_REACH

# DETAILED ROUTE
export DRT_END_ITERATION := 64
export DRT_ANTENNA_ROUNDS := 3
DRT_SETTINGS := DRT_END_ITERATION DRT_ANTENNA_ROUNDS

# FINISH
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
FINAL_SETTINGS := FILL_CELLS

# GDS
export CELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS := $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds
KLAYOUT ?= klayout
GDS_SETTINGS := CELL_GDS MACRO_GDS

.PHONY: cts grt route final gds picture check_clock_tree check_clock_tree_fails check_top_metal check_top_metal_fails
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# CLOCK TREE
$(STAMPS)/cts: $(BUILD)/4_place.odb $(SDC_FILES) flow/clock_tree.py flow/clock_latest.tcl flow/clock_balance.tcl \
  flow/cts.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(CTS_SETTINGS))

# One tree for each count of first-level gates on the mouth; the one with the
# earliest latest register before balancing goes on.
$(BUILD)/5_cts.odb: $(STAMPS)/cts
	@mkdir -p $(BUILD)/clock_candidates
	@rm -f $(REPORTS)/5_0_clock_pick.txt
	for count in $(CLOCK_DIRECT_CHOICES); do \
	  CLOCK_DIRECT_GATES=$$count $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_0_clock_tree_$$count.log \
	    -python flow/clock_tree.py $(BUILD)/4_place.odb $(BUILD)/clock_candidates/direct_$$count.odb || exit 1; \
	  CLOCK_CANDIDATE=$(BUILD)/clock_candidates/direct_$$count.odb CLOCK_LATEST=$(BUILD)/clock_candidates/direct_$$count.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_0_clock_latest_$$count.log flow/clock_latest.tcl || exit 1; \
	  cat $(BUILD)/clock_candidates/direct_$$count.txt >>$(REPORTS)/5_0_clock_pick.txt; \
	done
	cp $$(sort -n -k1,1 -s $(REPORTS)/5_0_clock_pick.txt | head -1 | cut -d' ' -f2 | sed 's|^|$(BUILD)/clock_candidates/|') \
	  $(BUILD)/5_0_clock_tree.odb
	@echo "tree kept: $$(sort -n -k1,1 -s $(REPORTS)/5_0_clock_pick.txt | head -1)"
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_1_cts.log flow/cts.tcl

# GLOBAL ROUTE
$(STAMPS)/grt: $(BUILD)/5_cts.odb $(SDC_FILES) flow/grt.tcl flow/macro_diodes.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(GRT_SETTINGS))

$(BUILD)/5_grt.odb: $(STAMPS)/grt
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_2_grt.log flow/grt.tcl

# DETAILED ROUTE
$(STAMPS)/route: $(BUILD)/5_grt.odb $(SDC_FILES) flow/drt.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(DRT_SETTINGS))

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/5_3_route.log flow/drt.tcl

# FINISH
$(STAMPS)/final: $(BUILD)/5_eco.odb $(SDC_FILES) flow/finish.tcl $(COMMON) FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(FINAL_SETTINGS))

$(BUILD)/6_final.odb: $(STAMPS)/final
	$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(LOGS)/6_final.log flow/finish.tcl

# GDS
$(STAMPS)/gds: $(BUILD)/6_final.odb flow/stream_gds.py FORCE
	$(call stamp,$(PLATFORM_SETTINGS) $(GDS_SETTINGS))

$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(KLAYOUT) -zz -rd design=$(DESIGN) -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
	  -r flow/stream_gds.py >$(LOGS)/6_gds.log 2>&1 || { tail $(LOGS)/6_gds.log; exit 1; }
	@tail -8 $(LOGS)/6_gds.log

picture: $(BUILD)/6_final.gds
	$(KLAYOUT) -zz -rd gds=$< -rd def_file=$(BUILD)/6_final.def -rd png=doc/layout.png -r flow/picture.py

# CHECKS
# One session for each mode and corner. Every session runs, and the target
# fails if any of them missed.
check_clock_tree: $(BUILD)/6_final.odb $(BUILD)/views/$(DESIGN)_slow.spef $(BUILD)/views/$(DESIGN)_fast.spef
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  CHECK_ODB=$< CHECK_SPEF=$(BUILD)/views/$(DESIGN)_$${corner}.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(THREADS) \
	    flow/check_clock_tree.tcl >$(REPORTS)/clock_tree_$${mode}_$${corner}.txt 2>&1 || failed=1; \
	  sed -n '/^clock /,$$p' $(REPORTS)/clock_tree_$${mode}_$${corner}.txt; \
	done; done; exit $$failed

# The first bad copy delays one AXI4-Lite flop's clock past the insertion
# limit. The check must fail on the listed items and name that flop as the
# latest sink. The second hangs one sink too many on a core clock leaf, which
# the check must name with its count.
check_clock_tree_fails: $(BUILD)/5_cts.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/clock_tree_bad/make_bad.tcl
	! CHECK_ODB=$(BUILD)/tests/clock_tree_bad.odb CHECK_MODE=func CHECK_CORNER=slow \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_clock_tree.tcl >$(BUILD)/tests/clock_tree_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/clock_tree_bad.log \
	  | grep -F -x -f tests/cases/clock_tree_bad/expected_failures.txt \
	  | diff tests/cases/clock_tree_bad/expected_failures.txt -
	grep '^axil_clk ' $(BUILD)/tests/clock_tree_bad.log | grep -q -F -f $(BUILD)/tests/clock_tree_bad.pin
	@echo "check_clock_tree failed as expected on tests/cases/clock_tree_bad"
	$(OPENROAD) -exit -no_init -threads $(THREADS) tests/cases/clock_fanout_bad/make_bad.tcl
	! CHECK_ODB=$(BUILD)/tests/clock_fanout_bad.odb CHECK_MODE=func CHECK_CORNER=slow \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/check_clock_tree.tcl >$(BUILD)/tests/clock_fanout_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/clock_fanout_bad.log \
	  | grep -F -x -f tests/cases/clock_fanout_bad/expected_failures.txt \
	  | diff tests/cases/clock_fanout_bad/expected_failures.txt -
	grep '^FAIL core_clk/func/slow/fanout: ' $(BUILD)/tests/clock_fanout_bad.log \
	  | grep -q -F "$$(cat $(BUILD)/tests/clock_fanout_bad.net) ($$(($(CLOCK_MAX_FANOUT) + 1)))"
	@echo "check_clock_tree failed as expected on tests/cases/clock_fanout_bad"

check_top_metal: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	$(OPENROAD) -exit -no_init -python flow/check_top_metal.py $(BUILD)/6_final.odb
	$(PYTHON) flow/check_top_metal.py $(BUILD)/6_final.gds

check_top_metal_fails: $(BUILD)/5_route.odb
	@mkdir -p $(BUILD)/tests
	$(OPENROAD) -exit -no_init -python tests/cases/top_metal_bad/make_bad.py $< $(BUILD)/tests/top_metal_bad.odb
	! $(OPENROAD) -exit -no_init -python flow/check_top_metal.py $(BUILD)/tests/top_metal_bad.odb \
	  >$(BUILD)/tests/top_metal_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/top_metal_bad.log \
	  | diff tests/cases/top_metal_bad/expected_failures.txt -
	$(PYTHON) tests/cases/top_metal_bad/make_bad_gds.py $(BUILD)/tests/top_metal_bad.gds
	! $(PYTHON) flow/check_top_metal.py $(BUILD)/tests/top_metal_bad.gds >$(BUILD)/tests/top_metal_bad_gds.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(BUILD)/tests/top_metal_bad_gds.log \
	  | diff tests/cases/top_metal_bad/expected_failures_gds.txt -
	@echo "check_top_metal failed as expected on tests/cases/top_metal_bad"

# STRICT ANTENNA CHECK
# The final GDS, with the metal and gates inside the SRAMs, against a stricter
# copy of the kit's antenna deck made at run time (flow/check_antenna_gds.py).
# It takes over half an hour.
ANTENNA_GDS_THREADS ?= 4
.PHONY: check_antenna_gds antenna_gds check_antenna_gds_fails
check_antenna_gds: $(BUILD)/6_final.gds
	$(MAKE) --no-print-directory antenna_gds

# The check alone, on the GDS as it stands. make signoff runs it beside other
# make steps, whose stamp updates it would race.
antenna_gds:
	$(PYTHON) flow/check_antenna_gds.py $(BUILD)/6_final.gds --top $(DESIGN) --out $(BUILD)/antenna_gds \
	  --threads $(ANTENNA_GDS_THREADS) >$(REPORTS)/6_antenna_gds.txt 2>&1; status=$$?; \
	  cat $(REPORTS)/6_antenna_gds.txt; exit $$status

# Four gates on Metal2 plates: the check must fail on the two that break the
# ratio, one of them with a diode that joins only on Metal3, and list the one
# within the allowance as standing. No build is needed.
check_antenna_gds_fails:
	@mkdir -p build/tests/antenna_bad
	$(PYTHON) tests/cases/antenna_bad/make_bad.py build/tests/antenna_bad/antenna_bad.gds
	! $(PYTHON) flow/check_antenna_gds.py build/tests/antenna_bad/antenna_bad.gds --top antenna_bad \
	  --out build/tests/antenna_bad/run --threads 2 >build/tests/antenna_bad/check.log 2>&1
	sed -n 's/^\(FAIL\|STANDS\) \([A-Za-z_]*\) .*/\1 \2/p' build/tests/antenna_bad/check.log \
	  | diff tests/cases/antenna_bad/expected_verdicts.txt -
	grep -q '^check_antenna_gds: FAIL 3 gates reported, 2 failing, 1 above 200 and at most 220 standing$$' \
	  build/tests/antenna_bad/check.log
	@echo "check_antenna_gds failed as expected on tests/cases/antenna_bad"

# CLOCK SEGMENTS
# Insertion by segment in both modes at the slow and fast corners, and idle
# clock power by segment at the typical corner, one session each.
SEGMENTS_SAIF ?= build/checks/power/idle.activity.saif
.PHONY: clock_segments
clock_segments: $(BUILD)/6_final.odb
	@failed=0; for run in func:slow shift:slow func:fast shift:fast func:typ; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  SEGMENTS_ODB=$< SEGMENTS_SPEF=$(BUILD)/views/$(DESIGN)_$${corner}.spef SEGMENTS_MODE=$$mode \
	    SEGMENTS_CORNER=$$corner SEGMENTS_SAIF=$(SEGMENTS_SAIF) \
	    SEGMENTS_OUTPUT=$(REPORTS)/clock_segments_$${mode}_$${corner}.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/clock_segments.tcl \
	    >$(REPORTS)/clock_segments_$${mode}_$${corner}.log 2>&1 || { failed=1; tail -3 $(REPORTS)/clock_segments_$${mode}_$${corner}.log; }; \
	done; exit $$failed

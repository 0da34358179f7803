CHECK_DB ?= build/wfc/6_final.odb
CHECK_SPEF ?= $(CHECK_DB:.odb=.spef)
CHECKS := build/checks
PYTHON ?= python3

.PHONY: checks scan_shift clock_gating power_runs check_fails scan_shift_fails clock_gating_fails power_runs_fails

checks: scan_shift clock_gating power_runs

scan_shift:
	$(PYTHON) signoff/scan_shift.py $(CHECK_DB)

clock_gating:
	openroad -exit -no_init -python signoff/clock_gating.py $(CHECK_DB) --report $(CHECKS)/clock_gating.txt

POWER_REPORT ?= $(dir $(CHECK_DB))reports/power.rst

power_runs:
	POWER_RUNS_BUILD=$(CHECKS)/power signoff/power_runs.sh $(CHECK_DB) $(CHECK_SPEF) $(POWER_REPORT)

# BAD INPUTS
# Each check must fail on its bad copy, and on exactly the broken item.
check_fails: scan_shift_fails clock_gating_fails power_runs_fails

scan_shift_fails:
	@mkdir -p $(CHECKS)/tests
	openroad -exit -no_init -python tests/cases/scan_broken/make_bad.py $(CHECK_DB) $(CHECKS)/tests/scan_broken.odb
	! $(PYTHON) signoff/scan_shift.py $(CHECKS)/tests/scan_broken.odb --build $(CHECKS)/tests/scan_broken \
	  >$(CHECKS)/tests/scan_broken.log 2>&1
	grep -q '^scan_shift: FAIL chains 3 do not shift' $(CHECKS)/tests/scan_broken.log
	grep -q '^CHAIN 3 .* FAIL$$' $(CHECKS)/tests/scan_broken/sim.log
	@echo "scan_shift failed as expected on tests/cases/scan_broken"

clock_gating_fails:
	@mkdir -p $(CHECKS)/tests
	openroad -exit -no_init -python tests/cases/clock_gating_bad/make_bad.py $(CHECK_DB) \
	  $(CHECKS)/tests/clock_gating_bad.odb
	! openroad -exit -no_init -python signoff/clock_gating.py $(CHECKS)/tests/clock_gating_bad.odb \
	  --report $(CHECKS)/tests/clock_gating_bad.txt >$(CHECKS)/tests/clock_gating_bad.log 2>&1
	sed -n 's/^FAIL \([^:]*\):.*/\1/p' $(CHECKS)/tests/clock_gating_bad.log \
	  | diff tests/cases/clock_gating_bad/expected_failures.txt -
	@echo "clock_gating failed as expected on tests/cases/clock_gating_bad"

# Needs the activity of a power_runs run.
power_runs_fails:
	tests/cases/power_swapped/make_bad.sh $(CHECKS)/power $(CHECKS)/tests/power_swapped
	! POWER_BUILD=$(CHECKS)/tests/power_swapped POWER_DATABASE=$(CHECK_DB) POWER_SPEF=$(CHECK_SPEF) \
	  POWER_REPORT=$(CHECKS)/tests/power_swapped/power.rst \
	  openroad -exit -no_init -threads 4 signoff/power_report.tcl >$(CHECKS)/tests/power_swapped.log 2>&1
	grep -q '^power_runs: FAIL .*misses: idle at 100.00%; two lanes at 100.00%$$' $(CHECKS)/tests/power_swapped.log
	@echo "power_runs failed as expected on tests/cases/power_swapped"

#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

DATABASE=${1:-build/wfc/6_final.odb}
SPEF=${2:-${DATABASE%.odb}.spef}
POWER_REPORT=${3:-$(dirname "$DATABASE")/reports/power.rst}
BUILD=${POWER_RUNS_BUILD:-build/checks/power}
THREADS=4
PERIOD_NS=9.708
RUNS=(workload idle twolane)
REPORT=$BUILD/power_runs.txt

mkdir -p "$BUILD/logs" "$(dirname "$POWER_REPORT")"
: >"$REPORT"
rm -f "$POWER_REPORT"

# A run that stops early still leaves a report, so no earlier one is read in its place.
fail() {
  echo "power_runs: FAIL $*" | tee -a "$REPORT"
  [ -s "$POWER_REPORT" ] || printf 'Power of wfc\n============\n\nNo figures from %s.\n\n::\n\n   power_runs: FAIL %s\n' \
    "$DATABASE" "$*" >"$POWER_REPORT"
  exit 1
}
note() {
  echo "$*" | tee -a "$REPORT"
}
[ -f "$DATABASE" ] || fail "no database at $DATABASE"
start=$(date +%s)

plusargs() {
  python3 - "$1" <<'PY'
import json, sys
entries = json.load(open("design.json"))["bench"]["plusargs"]
match = [entry for entry in entries if f"+test={sys.argv[1]}" in entry.split()]
print(match[0] if match else f"+test={sys.argv[1]}")
PY
}

figure() {
  sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$2" | tail -1
}

passed() {
  [ "$(grep -v '^- ' "$1" | tail -1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$1"
}

# NETLIST AND CELL MODELS
mapfile -t SOURCES < <(python3 signoff/gate_models.py "$DATABASE" "$BUILD")
[ "${#SOURCES[@]}" -gt 0 ] || fail "netlist or cell models not written"

# GATE-LEVEL BUILD
verilator --cc --exe --build --timing --trace-saif -j "$THREADS" --build-jobs "$THREADS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module wfc_tb --Mdir "$BUILD/gates" -o Vwfc_tb "${SOURCES[@]}" tb/wfc_tb.sv signoff/power_sim.cpp \
  >"$BUILD/logs/build.log" 2>&1 || fail "gate-level build, see $BUILD/logs/build.log"
note "netlist of $DATABASE built for simulation in $(($(date +%s) - start)) s"

# RUNS
# The testbench prints its power window only at the end, so each run goes twice:
# once for the window, then again recording activity inside it.
for run in "${RUNS[@]}"; do
  run_start=$(date +%s)
  read -r -a arguments <<<"$(plusargs "$run") +period_ns=$PERIOD_NS"
  first=$BUILD/logs/$run.window.log
  "$BUILD/gates/Vwfc_tb" "${arguments[@]}" >"$first" 2>&1 || fail "$run crashed at gate level, see $first"
  passed "$first" || fail "$run fails at gate level, see $first"
  from=$(figure power_from_ns "$first")
  to=$(figure power_to_ns "$first")
  [ -n "$from" ] && [ -n "$to" ] && [ "$to" -gt "$from" ] || fail "$run prints no power window, see $first"

  log=$BUILD/logs/$run.log
  "$BUILD/gates/Vwfc_tb" "${arguments[@]}" "+window_from_ns=$from" "+window_to_ns=$to" "+saif=$BUILD/$run" \
    >"$log" 2>&1 || fail "$run crashed while recording, see $log"
  passed "$log" || fail "$run fails at gate level while recording, see $log"
  echo "$from $to" >"$BUILD/$run.window"
  python3 signoff/power_activity.py "$BUILD/$run.start.saif" "$BUILD/$run.saif" "$BUILD/$run.activity.saif" \
    "$BUILD/wfc.v.names" \
    >>"$BUILD/logs/activity.log" 2>&1 || fail "$run activity not merged, see $BUILD/logs/activity.log"
  note "$run: BENCH PASS at gate level, window $from to $to ns, $(($(date +%s) - run_start)) s"
done

# POWER
POWER_BUILD=$BUILD POWER_DATABASE=$DATABASE POWER_SPEF=$SPEF POWER_REPORT=$POWER_REPORT \
  openroad -exit -no_init -threads "$THREADS" signoff/power_report.tcl >"$BUILD/logs/power.log" 2>&1
status=$?
note "total $(($(date +%s) - start)) s"
grep -q '^power_runs: ' "$REPORT" || fail "no power figures, see $BUILD/logs/power.log"
[ -s "$POWER_REPORT" ] || fail "no power report at $POWER_REPORT, see $BUILD/logs/power.log"
sed -n '/^parasitics/,/^report /p' "$REPORT"
exit $status

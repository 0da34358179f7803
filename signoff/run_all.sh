#!/usr/bin/env bash
# Usage: signoff/run_all.sh   (make signoff: release 1.1 from RTL to GDS and its sign-off, ECO 1 on its
# database, the ECO's views and sign-off, and the own checks on the ECO's layout)
# The sign-off command runs on SIGNOFF_CORES cores (default 8) beside the views
# and the own checks, which read the same final database.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/signoff_all
SIGNOFF_CORES=${SIGNOFF_CORES:-8}
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

result() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %6d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %6d s   (%s)\n' "$name" "$seconds" "$LOGS/$name.log"
    tail -8 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$LOGS/$name.log" 2>&1
  result "$name" $? $((SECONDS - start))
}

# RELEASE 1.1
step gds make gds

# Sign-off of release 1.1 in the background; --record writes its rows of
# runs/signoff.csv.
signoff_start=$SECONDS
signoff run signoff/wfc.toml --record -j "$SIGNOFF_CORES" --out build/signoff/wfc >"$LOGS/signoff.log" 2>&1 &
signoff_pid=$!

# The ECO starts from 1.1's final database and the sign-off extraction of it
# that make view_files leaves in the views' parasitics folder.
step view_files make view_files

# RELEASE 1.2: ECO 1 ON 1.1's DATABASE
step eco1 make eco1_synth eco1_gds
eco1_start=$SECONDS
signoff run signoff/wfc_eco1.toml --record -j "$SIGNOFF_CORES" --out build/signoff/wfc_eco1 \
  >"$LOGS/signoff_eco1.log" 2>&1 &
eco1_pid=$!

# VIEWS AND OWN CHECKS OF THE ECO's LAYOUT
# The targets of release 1.1 with the ECO's build folder; its final database
# and GDS are not remade there.
ECO1_DB=build/wfc_eco1/6_final.odb
eco1_make=(make BUILD=build/wfc_eco1 DESIGN_JSON=build/wfc_eco1/src/design.json
  -o "$ECO1_DB" -o build/wfc_eco1/6_final.gds SIGNOFF_REPORT=build/signoff/wfc_eco1)
step eco1_view_files "${eco1_make[@]}" view_files
step clock_tree "${eco1_make[@]}" check_clock_tree
step top_metal "${eco1_make[@]}" check_top_metal
step scan_shift make scan_shift CHECK_DB="$ECO1_DB"
step clock_gating make clock_gating CHECK_DB="$ECO1_DB"
step ties_final openroad -exit -no_init -python flow/check_ties.py "$ECO1_DB" --after-placement
step power_runs make power_runs CHECK_DB="$ECO1_DB" CHECK_SPEF=build/wfc_eco1/views/wfc_typ.spef
step clock_segments "${eco1_make[@]}" clock_segments

# REPORTS
step area_report "${eco1_make[@]}" area_report AREA_STAGES="5_eco 6_final"
step metal_density "${eco1_make[@]}" metal_density

wait "$signoff_pid"
result signoff $? $((SECONDS - signoff_start))
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$LOGS/signoff.log" | sed 's/^/      /'
wait "$eco1_pid"
result signoff_eco1 $? $((SECONDS - eco1_start))
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$LOGS/signoff_eco1.log" | sed 's/^/      /'
step check_views "${eco1_make[@]}" check_views

echo "signoff_all: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi

#!/usr/bin/env bash
# Usage: signoff/run_all.sh   (make signoff: release 2.0.1 from RTL to GDS, its views and sign-off, and the
# own checks on its final layout)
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

# RELEASE 2.0.1
step gds make gds

# Sign-off in the background; --record writes its rows of runs/signoff.csv.
signoff_start=$SECONDS
signoff run signoff/wfc.toml --record -j "$SIGNOFF_CORES" --out build/signoff/wfc >"$LOGS/signoff.log" 2>&1 &
signoff_pid=$!

# The strict antenna check of the GDS takes over half an hour, so it runs
# beside the sign-off command too, on the GDS as built above.
antenna_start=$SECONDS
make antenna_gds >"$LOGS/antenna_gds.log" 2>&1 &
antenna_pid=$!

# VIEWS AND OWN CHECKS OF THE FINAL LAYOUT
# The views' SPEF is the sign-off command's extraction, made in a folder of its
# own; the clock tree, power and segment checks time the layout on it.
FINAL_DB=build/wfc/6_final.odb
LEF_1_2_SHA256=c0a09e6d945f97d6de1661545ec7e68182f08d89dc81f01d61ad90a3c6f7b3c2
step view_files make view_files
step clock_tree make check_clock_tree
step top_metal make check_top_metal
step scan_shift make scan_shift CHECK_DB="$FINAL_DB"
step clock_gating make clock_gating CHECK_DB="$FINAL_DB"
step ties_final make check_ties CHECK_TIES_ODB="$FINAL_DB" CHECK_TIES_ARGS=--after-placement
step spares_final make check_spares CHECK_SPARES_ODB="$FINAL_DB"
step power_runs make power_runs CHECK_DB="$FINAL_DB" CHECK_SPEF=build/wfc/views/wfc_typ.spef
step clock_segments make clock_segments

# BAD INPUTS
# Each own check fails once on its bad copy of the final layout.
step check_fails make check_fails CHECK_DB="$FINAL_DB" CHECK_SPEF=build/wfc/views/wfc_typ.spef
step clock_tree_fails make check_clock_tree_fails
step top_metal_fails make check_top_metal_fails
step antenna_gds_fails make check_antenna_gds_fails

# ABSTRACT
# The LEF must equal release 1.2's (R16) byte for byte.
step lef_equal bash -c "sha256sum build/wfc/views/wfc.lef | grep -q '^$LEF_1_2_SHA256 '"

# REPORTS
step area_report make area_report
step metal_density make metal_density

wait "$signoff_pid"
result signoff $? $((SECONDS - signoff_start))
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$LOGS/signoff.log" | sed 's/^/      /'
step check_views make check_views
wait "$antenna_pid"
result antenna_gds $? $((SECONDS - antenna_start))
grep '^check_antenna_gds: ' "$LOGS/antenna_gds.log" | tail -1 | sed 's/^/      /'

echo "signoff_all: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi

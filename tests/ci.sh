#!/usr/bin/env bash
# Usage: tests/ci.sh   (every check that runs on a landing; logs in build/ci/)
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-28s %5d s   (%s)\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
    tail -15 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}


# MODEL AND BENCH
step model_selftest python3 -m model.wfc_model --selftest
step model_selftest_fails bash -c '! python3 -m model.wfc_model --selftest-bad'
step signoff_function signoff run signoff/wfc.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
step bench_fails tests/run_bench.sh --fails
step isolation_fails env ISOLATION_BUILD=build/ci/isolation tests/isolation_fails.sh
step xprop make -C tests/xprop all
step unit_benches tests/unit/run_all.sh

# FLOW THROUGH PLACEMENT
step flow_place make place
step signoff_early signoff run signoff/wfc.toml --early build/wfc/4_place.odb --out build/ci/signoff_early
step check_floorplan make check_floorplan
step check_floorplan_fails make check_floorplan_fails
step check_ties make check_ties
step check_ties_fails make check_ties_fails
step check_spares make check_spares
step check_spares_fails make check_spares_fails
step check_constraints_fail make check_constraints_fail
step check_views_fails make check_views_fails
step check_antenna_gds_fails make check_antenna_gds_fails

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi

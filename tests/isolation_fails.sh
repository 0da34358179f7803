#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${ISOLATION_BUILD:-build/isolation}

# Unoptimized C++ builds in a quarter of the time, and these runs are short.
export BENCH_OPT=-O0

status=0

# FIGURE lines of a run log, by name
figure() {
  sed -n "s/^FIGURE $2 //p" "$1" | tail -1
}

# CLEAN RTL
# The probes must pass on the design as it is and check a nonzero number of cycles.
mkdir -p "$BUILD/clean"
if BENCH_BUILD=$BUILD/clean tests/run_bench.sh workload twolane >"$BUILD/clean/bench.log" 2>&1; then
  for run in workload twolane; do
    log=$BUILD/clean/logs/test=$run.log
    lane=$(figure "$log" isolation_lane_cycles)
    divider=$(figure "$log" isolation_divider_cycles)
    echo "clean $run: BENCH PASS, lane cycles ${lane:-none}, divider cycles ${divider:-none}"
    if [ -z "$divider" ] || [ "$divider" -eq 0 ]; then
      echo "clean $run: divider check did not run"
      status=1
    fi
    if [ "$run" = twolane ] && { [ -z "$lane" ] || [ "$lane" -eq 0 ]; }; then
      echo "clean $run: lane check did not run"
      status=1
    fi
  done
else
  tail -20 "$BUILD/clean/bench.log"
  echo "clean: bench fails on the unmodified RTL"
  status=1
fi

# MUTANTS
# Each case edits a copy of rtl/ with one sed script per file (named after the file)
# and must fail its run with the isolation message.
for case_dir in tests/cases/isolation_*/; do
  name=$(basename "$case_dir")
  copy=$BUILD/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  edited=0
  for script in "$case_dir"*.sed; do
    file=$(basename "$script" .sed).sv
    sed -i -f "$script" "$copy/rtl/$file"
    if cmp -s "$copy/rtl/$file" "rtl/$file"; then
      echo "$name: $script changes nothing in rtl/$file"
      status=1
    else
      edited=$((edited + 1))
    fi
  done
  if [ "$edited" -eq 0 ]; then
    echo "$name: no edit applied"
    status=1
    continue
  fi

  run=$(cat "$case_dir/run.txt")
  message=$(cat "$case_dir/message.txt")
  log=$copy/bench/logs/test=$run.log
  if BENCH_BUILD=$copy/bench BENCH_RTL=$copy/rtl tests/run_bench.sh "$run" >"$copy/bench.log" 2>&1; then
    echo "$name: bench passes on the mutant"
    status=1
  elif [ -f "$log" ] && grep -q '^BENCH FAIL' "$log" && grep -q "BENCH ERROR.*$message" "$log"; then
    echo "$name: $run fails as it should"
    grep -m 1 "BENCH ERROR.*$message" "$log" | sed 's/^/    /'
  else
    tail -20 "$copy/bench.log"
    echo "$name: $run did not fail with '$message'"
    status=1
  fi
done

exit $status

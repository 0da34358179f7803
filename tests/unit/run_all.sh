#!/bin/sh
cd "$(dirname "$0")/../.."
logs=build/unit_logs
mkdir -p $logs
failed=0

for runner in tests/unit/wfc_*_tb.sh; do
  bench=$(basename $runner .sh)
  start=$(date +%s)
  if sh $runner >$logs/$bench.log 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf '%s  %-20s %4d s  (%s)\n' $result $bench $(($(date +%s) - start)) $logs/$bench.log
done

exit $failed

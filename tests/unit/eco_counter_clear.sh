#!/bin/sh
cd "$(dirname "$0")/../.."
logs=build/unit_logs
mkdir -p $logs
failed=0

for bench in wfc_hit_path_tb wfc_sequencer_tb wfc_table_port_tb wfc_axil_tb wfc_core_tb; do
  if sh tests/unit/$bench.sh >$logs/$bench.log 2>&1; then
    echo "PASS  $bench"
  else
    echo "FAIL  $bench  ($logs/$bench.log)"
    failed=1
  fi
done

exit $failed

#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/rtl_core/event_buffer
mkdir -p $build

iverilog -g2012 -o $build/wfc_event_buffer_tb.vvp -s wfc_event_buffer_tb -c tests/unit/wfc_event_buffer_tb.f \
  2>$build/iverilog.log || { cat $build/iverilog.log; exit 1; }

vvp -n $build/wfc_event_buffer_tb.vvp "$@" | tee $build/run.log
grep -q "^BENCH PASS" $build/run.log

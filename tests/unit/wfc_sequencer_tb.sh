#!/bin/sh
# Builds and runs the sequencer status testbench; an RTL directory may be given to test a copy.
set -e
cd "$(dirname "$0")/../.."
rtl=${1:-rtl}
build=build/rtl_core/sequencer/$(echo "$rtl" | tr / _)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module wfc_sequencer_tb -Mdir $build \
  $rtl/wfc_pkg.sv $rtl/wfc_clock_gate.sv $rtl/wfc_sequencer.sv tests/unit/wfc_sequencer_tb.sv \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v >$build/build.log 2>&1 \
  || { cat $build/build.log; exit 1; }

$build/Vwfc_sequencer_tb | tee $build/run.log
grep -q "^UNIT PASS" $build/run.log

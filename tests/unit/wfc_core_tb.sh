#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/rtl_core/core_unit
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

python3 tests/unit/wfc_core_vectors.py $build >$build/vectors.log

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module wfc_core_tb -Mdir $build/obj -o wfc_core_tb \
  rtl/wfc_pkg.sv rtl/wfc_clock_gate.sv rtl/wfc_sram_1024x32.sv rtl/wfc_sram_1024x64.sv \
  rtl/wfc_sequencer.sv rtl/wfc_table_port.sv rtl/wfc_timebase.sv rtl/wfc_lane.sv \
  rtl/wfc_divider.sv rtl/wfc_hit_path.sv rtl/wfc_event_buffer.sv rtl/wfc_core.sv \
  tests/unit/wfc_core_tb.sv \
  $models/sg13g2_stdcell/verilog/sg13g2_udp.v $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  >$build/verilator.log 2>&1 || { tail -30 $build/verilator.log; exit 1; }

$build/obj/wfc_core_tb +vectors=$build "$@" | tee $build/wfc_core_tb.log
grep -q "^UNIT PASS" $build/wfc_core_tb.log

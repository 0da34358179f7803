#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
build=build/rtl_core/unit
models=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $build

iverilog -g2012 -DFUNCTIONAL -o $build/wfc_table_port_tb.vvp -s wfc_table_port_tb \
  rtl/wfc_pkg.sv rtl/wfc_clock_gate.sv rtl/wfc_sram_1024x32.sv rtl/wfc_sram_1024x64.sv \
  rtl/wfc_sequencer.sv rtl/wfc_table_port.sv tests/unit/wfc_table_port_tb.sv \
  $models/sg13g2_stdcell/verilog/sg13g2_stdcell.v $models/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
  $models/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  2>$build/iverilog.log || { cat $build/iverilog.log; exit 1; }

vvp -n $build/wfc_table_port_tb.vvp "$@" | tee $build/wfc_table_port_tb.log
grep -q "^UNIT PASS" $build/wfc_table_port_tb.log

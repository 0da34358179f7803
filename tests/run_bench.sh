#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

FAILS=0
if [ "${1:-}" = "--fails" ]; then
  FAILS=1
  shift
  set -- workload
fi

BUILD=${BENCH_BUILD:-build/bench}
THREADS=4
PERIOD_NS=9.708
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

# SOURCES
if [ -f design.json ]; then
  mapfile -t RTL < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  RTL=(rtl/wfc_pkg.sv $(ls rtl/*.sv | grep -v wfc_pkg.sv))
fi
# A modified copy of rtl/ can stand in for it (tests/isolation_fails.sh).
if [ -n "${BENCH_RTL:-}" ]; then
  RTL=("${RTL[@]/#rtl\//$BENCH_RTL/}")
fi
# The kit's clock gate takes its clock from a specify block that Verilator
# ignores, so a latch model of the same function stands in for it here. The
# revision's tie cells are plain constants.
mkdir -p "$BUILD"
cat >"$BUILD/cells.sv" <<'CELLS'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_tiehi (output logic L_HI);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (output logic L_LO);
  assign L_LO = 1'b0;
endmodule
CELLS
KIT_MODELS=(
  "$BUILD/cells.sv"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
)

# RUNS
if [ $# -gt 0 ]; then
  PLUSARGS=()
  for name in "$@"; do
    entry=$(python3 - "$name" <<'EOF'
import json, sys
name = sys.argv[1]
try:
    entries = json.load(open("design.json"))["bench"]["plusargs"]
except (OSError, KeyError, TypeError):
    entries = []
match = [entry for entry in entries if f"+test={name}" in entry.split()]
print(match[0] if match else f"+test={name}")
EOF
)
    PLUSARGS+=("$entry")
  done
else
  mapfile -t PLUSARGS < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# BUILD
# BENCH_OPT sets the C++ optimization, for example -O0 where the build time
# outweighs the run time.
OPT=()
if [ -n "${BENCH_OPT:-}" ]; then
  OPT=(-MAKEFLAGS "OPT_FAST=$BENCH_OPT OPT_SLOW=$BENCH_OPT")
fi
mkdir -p "$BUILD/logs"
python3 tests/gen_cases.py >"$BUILD/logs/gen_cases.log"
verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" "${OPT[@]}" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  -DFUNCTIONAL -DRTL_PROBES --timescale 1ns/1ps --top-module wfc_tb --Mdir "$BUILD/obj" \
  "${RTL[@]}" "${KIT_MODELS[@]}" tb/wfc_tb.sv >"$BUILD/logs/build.log" 2>&1 \
  || { tail -30 "$BUILD/logs/build.log"; echo "build failed"; exit 1; }

# BAD INPUT
if [ "$FAILS" = 1 ]; then
  bad=$BUILD/bad_cases/workload
  rm -rf "$bad"
  mkdir -p "$bad"
  cp tests/cases/workload/*.hex "$bad"/
  python3 - "$bad" <<'FLIP'
import sys
from pathlib import Path
for name, line in (("beats.hex", 1000), ("hits.hex", 20)):
    path = Path(sys.argv[1]) / name
    lines = path.read_text().splitlines()
    lines[line] = lines[line][:-1] + format(int(lines[line][-1], 16) ^ 1, "x")
    path.write_text("\n".join(lines) + "\n")
FLIP
  cmp -s "$bad/beats.hex" tests/cases/workload/beats.hex && { echo "beat file not changed"; exit 1; }
  cmp -s "$bad/hits.hex" tests/cases/workload/hits.hex && { echo "hit file not changed"; exit 1; }
  log=$BUILD/logs/bad_workload.log
  "$BUILD/obj/Vwfc_tb" +test=workload +cases="$BUILD/bad_cases" "+period_ns=$PERIOD_NS" >"$log" 2>&1 || true
  grep -m 3 'BENCH ERROR' "$log" | sed 's/^/    /'
  if grep -q '^BENCH FAIL' "$log" && grep -q 'beat' "$log" && grep -q 'hit' "$log"; then
    echo "bad expected data: bench fails as it should"
    exit 0
  fi
  echo "bad expected data: bench did not fail"
  exit 1
fi

# SIMULATION
status=0
total_start=$(date +%s.%N)
for entry in "${PLUSARGS[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/logs/${name//[^A-Za-z0-9=,_.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if ! "$BUILD/obj/Vwfc_tb" $entry "+period_ns=$PERIOD_NS" >"$log" 2>&1; then
    echo "crash or non-zero exit" >>"$log"
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-40s %s %6.2f s\n' "$name" "$verdict" "$seconds"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$verdict" = FAIL ]; then
    grep -m 10 -e 'BENCH ERROR' -e '%Error' "$log" | sed 's/^/    /' || true
  fi
done
printf 'total simulation %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status

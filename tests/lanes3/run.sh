#!/bin/sh
# Builds ceq_carrier at LANES = 3 with its own bench and runs it; exits non-zero on failure
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

: "${PDK_ROOT:?PDK_ROOT must point at the kit}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/tb/lanes3
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ceq_lanes3_tb -GLANES=3 -DFUNCTIONAL \
  -Mdir "$build" -o lanes3 \
  tests/lanes3/ceq_lanes3_tb.sv rtl/common/*.sv rtl/carrier/*.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; echo "lanes3: build failed"; exit 1; }

"$build/lanes3" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
if grep -q "BENCH FAIL" "$build/run.log" || [ "$(grep -v '^- ' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "lanes3: FAIL"
  exit 1
fi
echo "lanes3: PASS"

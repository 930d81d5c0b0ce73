#!/bin/bash
# Builds the walker unit bench with Verilator and runs its seeds and modes.
# Usage: tb/unit/walker/run.sh [build directory]
set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/walker/sim}
mkdir -p "$out"

verilator --binary --timing -j 2 +1364-2005ext+v -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_walker -Mdir "$out/obj" -o tb_walker \
  tb/unit/walker/tb_walker.sv tb/cells/ICGx2_ASAP7_75t_L.v \
  rtl/macoma_clock_gate.v rtl/macoma_coef_buffer.v rtl/macoma_walker.v rtl/macoma_lane.v \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }

# seed, triangles, stall %, ready %, offer %, ready-low burst, size class
runs=(
  "1 3000 0 100 100 0 1"
  "2 2000 0 100 100 0 0"
  "3 2000 20 70 60 0 0"
  "4 2000 45 50 80 0 0"
  "5 1500 10 90 100 30 2"
  "6 3000 30 30 100 0 1"
  "7 2000 5 100 40 0 0"
  "8 1000 60 80 100 30 2"
  "9 20000 0 100 100 0 3"
  "10 20000 0 100 100 0 4"
  "11 10000 25 60 100 0 4"
  "12 10000 15 80 100 30 3"
)
passed=0
failed=0
for run in "${runs[@]}"; do
  set -- $run
  log="$out/run_seed$1.log"
  if "$out/obj/tb_walker" +seed=$1 +triangles=$2 +stall=$3 +ready=$4 +offer=$5 +ready_low=$6 +size=$7 > "$log" 2>&1 \
     && grep -q "^PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(RESULT|ERROR)" "$log" | head -5
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

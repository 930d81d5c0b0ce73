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
# Mutants: each must make the bench fail, or the bench is not checking it.
# name @ file @ original text @ replacement @ run arguments
mutants=(
  "top_left@rtl/macoma_coef_buffer.v@record_top_left[i] ? {38'd0, carries}@1'b0 ? {38'd0, carries}@+seed=21 +triangles=3000 +stall=0 +ready=100 +offer=100 +size=1"
  "ready_raw@rtl/macoma_coef_buffer.v@wire port_load = ~coef_valid | coef_ready;@wire port_load = ~coef_valid | ready_copy;@+seed=22 +triangles=300 +stall=10 +ready=50 +offer=100 +size=3"
  "no_sent_bit@rtl/macoma_coef_buffer.v@assign entry_valid = take_pointer != sent_count;@assign entry_valid = take_pointer != load_count;@+seed=23 +triangles=300 +stall=0 +ready=30 +offer=100 +size=3"
  "far_corner@rtl/macoma_coef_buffer.v@second = {b_flip, {3{b[31]}}, 4'd0};@second = {b_flip, 3'd0, 4'd0};@+seed=24 +triangles=1000 +stall=0 +ready=100 +offer=100 +size=0"
  "row_skip@rtl/macoma_walker.v@wire [10:0] row_step = alternate ? 11'd2 : 11'd4;@wire [10:0] row_step = 11'd2;@+seed=25 +triangles=500 +stall=0 +ready=100 +offer=100 +size=0"
)
for mutant in "${mutants[@]}"; do
  IFS='@' read -r name file original replacement arguments <<< "$mutant"
  dir="$out/mutant_$name"
  mkdir -p "$dir/rtl"
  cp rtl/macoma_clock_gate.v rtl/macoma_coef_buffer.v rtl/macoma_walker.v rtl/macoma_lane.v "$dir/rtl/"
  ORIGINAL="$original" REPLACEMENT="$replacement" perl -0pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{REPLACEMENT}/ or exit 1' "$dir/$file"
  if [ $? -ne 0 ]; then
    echo "mutant $name: text not found in $file"
    failed=$((failed + 1))
    continue
  fi
  if ! verilator --binary --timing -j 2 +1364-2005ext+v -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
       --top-module tb_walker -Mdir "$dir/obj" -o tb_walker \
       tb/unit/walker/tb_walker.sv tb/cells/ICGx2_ASAP7_75t_L.v \
       "$dir/rtl/macoma_clock_gate.v" "$dir/rtl/macoma_coef_buffer.v" "$dir/rtl/macoma_walker.v" "$dir/rtl/macoma_lane.v" \
       > "$dir/build.log" 2>&1; then
    echo "mutant $name: build failed"
    failed=$((failed + 1))
    continue
  fi
  "$dir/obj/tb_walker" $arguments +max_cycles=200000 > "$dir/run.log" 2>&1
  if grep -q "^FAIL" "$dir/run.log"; then
    echo "mutant $name: killed ($(grep -m1 '^ERROR' "$dir/run.log"))"
    passed=$((passed + 1))
  else
    echo "mutant $name: survived"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

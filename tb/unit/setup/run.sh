#!/bin/sh
# Builds and runs the setup unit benches under build/setup, exits non-zero on any miss
set -e
cd "$(dirname "$0")/../../.."
out=build/setup
mkdir -p $out
sources="rtl/macoma_setup.v rtl/macoma_reciprocal.v rtl/macoma_clock_gate.v tb/unit/setup/clock_gate_model.v"
flags="--binary --timing -O2 -Wno-fatal -Wno-LATCH -Wno-WIDTH -Wno-UNOPTFLAT"
verilator $flags --top-module tb_reciprocal -Mdir $out/reciprocal -GEXHAUSTIVE_BITS=22 -GRANDOM_COUNT=1000000 tb/unit/setup/tb_reciprocal.sv $sources > $out/reciprocal_build.log
verilator $flags --top-module tb_setup -Mdir $out/setup tb/unit/setup/tb_setup.sv $sources > $out/setup_build.log
status=0
run() {
  "$@" > $out/last.log 2>&1 || true
  grep -v '^- ' $out/last.log | grep -v '^ERROR' || true
  grep -q '^PASS' $out/last.log || status=1
}
run $out/reciprocal/Vtb_reciprocal
for mode in 0 1 2 3; do
  for seed in 1 2; do
    run $out/setup/Vtb_setup +MODE=$mode +SEED=$seed +TRIANGLES=20000
  done
done
exit $status

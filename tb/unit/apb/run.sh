#!/bin/bash
# Build and run the APB unit bench over several seeds; fails unless every seed passes
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/apb
mkdir -p "$out"
command -v verilator >/dev/null || { echo "apb unit: verilator not found"; exit 1; }
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 \
  --top-module tb_apb -Mdir "$out/obj" \
  tb/unit/apb/tb_apb.sv rtl/macoma_apb_bridge.v rtl/macoma_registers.v rtl/macoma_sync.v rtl/macoma_reset_sync.v \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
status=0
for seed in ${SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}; do
  timeout 300 "$out/obj/Vtb_apb" +seed="$seed" > "$out/seed_$seed.log" 2>&1 || true
  if grep -qx "APB UNIT PASS seed $seed" "$out/seed_$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    grep -m 10 -E "ERROR|FAIL" "$out/seed_$seed.log" || tail -n 5 "$out/seed_$seed.log"
    status=1
  fi
done
exit $status

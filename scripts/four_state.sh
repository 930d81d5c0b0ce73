#!/bin/bash
# Four-state RTL simulation in Icarus: fails unless the bench prints its pass line
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/four_state
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "four_state: iverilog not found"; exit 1; }
iverilog -g2012 -o "$out/sim" -s four_state_tb "${@:-tb/four_state_tb.v}" \
  rtl/*.v models/fakeram_256x128.v tb/cells/ICGx2_ASAP7_75t_L.v
timeout 900 vvp -n "$out/sim" | tee "$out/sim.log"
# Icarus prints its own $finish line after the bench's verdict
grep -qx "FOUR-STATE PASS" "$out/sim.log" && ! grep -q "FOUR-STATE FAIL" "$out/sim.log"

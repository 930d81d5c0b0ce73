#!/usr/bin/env bash
# Scan shift through every chain of a netlist in Icarus, with cell models taken from the kit's Liberty functions
#
#   scripts/scan_shift.sh NETLIST CHAINS [WORK_DIR]
#
# CHAINS has a line a chain: index, scan input port, scan output port, clock port,
# flops, and 1 where the output is the complement of the input (0 otherwise).
set -euo pipefail

netlist=$1
chains=$2
work=${3:-build/backend/scan_shift}
top=${SCAN_TOP:-macoma_rast}
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $chains ]] || fail "no chain list $chains"
command -v iverilog >/dev/null || fail "no iverilog"
command -v yosys >/dev/null || fail "no yosys"
mkdir -p "$work"

# Cell models
# Yosys builds each cell from its Liberty function and ff group. It skips the
# clock gates' statetable, so those are written here from the same table: a
# latch open while CLK is low takes ENA | SE, and GCLK = CLK & latch.
liberty=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    liberty+=("read_liberty -ignore_miss_func $library_dir/asap7sc7p5t_$group;")
  done
done
yosys -q -l "$work/cells.log" -p "${liberty[*]} write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read the Liberty"

grep -o '\bICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u > "$work/clock_gates.txt" || true
: > "$work/clock_gates.v"
while read -r gate; do
  cat >> "$work/clock_gates.v" <<EOF
module $gate (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
done < "$work/clock_gates.txt"

# Taps, fillers and decaps carry no signal and get empty models.
grep -o '\b\(TAPCELL\|FILLER\|DECAP\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | \
  sed 's/.*/module & ();\nendmodule/' >> "$work/clock_gates.v" || true

# Chains
declare -a index scan_in scan_out clock flops inverting
while read -r c i o k n v; do
  [[ -z ${c:-} || $c == \#* ]] && continue
  [[ $n =~ ^[0-9]+$ && $v =~ ^[01]$ ]] || fail "unreadable chain line: $c $i $o $k $n $v"
  index+=("$c"); scan_in+=("$i"); scan_out+=("$o"); clock+=("$k"); flops+=("$n"); inverting+=("$v")
done < "$chains"
count=${#index[@]}
(( count > 0 )) || fail "no chain in $chains"

longest=0
for n in "${flops[@]}"; do
  (( n > longest )) && longest=$n
done
cycles=$(( longest + 128 ))
clocks=$(printf '%s\n' "${clock[@]}" | sort -u)

# Testbench
# Every chain shifts a pseudo-random stream. Each output bit is compared with
# the input of as many cycles earlier as the chain has flops, and must be
# known; a chain that matches only when complemented has the wrong polarity.
tb=$work/scan_shift_tb.v
{
  echo "module scan_shift_tb;"
  for k in $clocks; do echo "  reg $k = 1'b0;"; done
  echo "  reg scan_en = 1'b1;"
  echo "  reg test_mode = 1'b1;"
  echo "  reg [$((count - 1)):0] shift_in = 0;"
  echo "  wire [$((count - 1)):0] shift_out;"
  echo "  reg [$((cycles - 1)):0] sent [0:$((count - 1))];"
  echo "  integer label [0:$((count - 1))];"
  echo "  integer length [0:$((count - 1))];"
  echo "  integer polarity [0:$((count - 1))];"
  echo "  integer wrong [0:$((count - 1))];"
  echo "  integer complemented [0:$((count - 1))];"
  echo "  integer unknown [0:$((count - 1))];"
  echo "  integer first_bad [0:$((count - 1))];"
  echo "  integer cycle, c, failed;"
  echo "  reg [31:0] lfsr;"
  echo "  reg expected;"
  echo
  # Scan ports as buses of the width that the chain list uses
  declare -A width
  for port in "${scan_in[@]}" "${scan_out[@]}"; do
    base=${port%%[*}
    bit=0
    [[ $port =~ \[([0-9]+)\]$ ]] && bit=${BASH_REMATCH[1]}
    (( ${width[$base]:-0} > bit )) || width[$base]=$((bit + 1))
  done
  for base in "${!width[@]}"; do
    echo "  wire [$((width[$base] - 1)):0] $base;"
  done
  echo
  echo "  $top dut ("
  for k in $clocks; do echo "    .$k($k),"; done
  for base in "${!width[@]}"; do echo "    .$base($base),"; done
  echo "    .scan_en(scan_en),"
  echo "    .test_mode(test_mode)"
  echo "  );"
  echo
  for ((j = 0; j < count; j++)); do
    echo "  assign ${scan_in[j]} = shift_in[$j];"
    echo "  assign shift_out[$j] = ${scan_out[j]};"
  done
  echo
  echo "  initial begin"
  for ((j = 0; j < count; j++)); do
    echo "    label[$j] = ${index[j]};"
    echo "    length[$j] = ${flops[j]};"
    echo "    polarity[$j] = ${inverting[j]};"
  done
  echo "    for (c = 0; c < $count; c = c + 1) begin"
  echo "      wrong[c] = 0; complemented[c] = 0; unknown[c] = 0; first_bad[c] = -1;"
  echo "    end"
  echo "    lfsr = 32'h1ACE5EED;"
  echo "    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin"
  echo "      #2;"
  echo "      for (c = 0; c < $count; c = c + 1) begin"
  echo "        if (cycle >= length[c]) begin"
  echo "          expected = sent[c][cycle - length[c]] ^ polarity[c];"
  echo "          if (shift_out[c] !== 1'b0 && shift_out[c] !== 1'b1) begin"
  echo "            unknown[c] = unknown[c] + 1;"
  echo "            if (first_bad[c] < 0) first_bad[c] = cycle;"
  echo "          end else begin"
  echo "            if (shift_out[c] !== expected) begin"
  echo "              wrong[c] = wrong[c] + 1;"
  echo "              if (first_bad[c] < 0) first_bad[c] = cycle;"
  echo "            end"
  echo "            if (shift_out[c] === ~expected) complemented[c] = complemented[c] + 1;"
  echo "          end"
  echo "        end"
  echo "        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};"
  echo "        shift_in[c] = lfsr[0];"
  echo "        sent[c][cycle] = lfsr[0];"
  echo "      end"
  echo "      #3;"
  for k in $clocks; do echo "      $k = 1'b1;"; done
  echo "      #5;"
  for k in $clocks; do echo "      $k = 1'b0;"; done
  echo "    end"
  echo "    failed = 0;"
  echo "    for (c = 0; c < $count; c = c + 1) begin"
  echo "      if (unknown[c] > 0) begin"
  echo "        \$display(\"chain %0d: FAIL %0d unknown bits of %0d, first at cycle %0d\", label[c], unknown[c], $cycles - length[c], first_bad[c]);"
  echo "        failed = failed + 1;"
  echo "      end else if (wrong[c] > 0 && complemented[c] == $cycles - length[c]) begin"
  echo "        \$display(\"chain %0d: FAIL every bit inverted against the stated polarity %0d\", label[c], polarity[c]);"
  echo "        failed = failed + 1;"
  echo "      end else if (wrong[c] > 0) begin"
  echo "        \$display(\"chain %0d: FAIL %0d of %0d bits lost or moved, first at cycle %0d\", label[c], wrong[c], $cycles - length[c], first_bad[c]);"
  echo "        failed = failed + 1;"
  echo "      end else begin"
  echo "        \$display(\"chain %0d: %0d flops, %0d bits shifted through\", label[c], length[c], $cycles - length[c]);"
  echo "      end"
  echo "    end"
  echo "    if (failed == 0) \$display(\"scan_shift: PASS $count chains\");"
  echo "    else \$display(\"scan_shift: FAIL %0d of $count chains\", failed);"
  echo "    \$finish;"
  echo "  end"
  echo "endmodule"
} > "$tb"

# Simulation
iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb "$tb" "$netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$root/models/fakeram_256x128.v" > "$work/iverilog.log" 2>&1 || { cat "$work/iverilog.log"; fail "iverilog could not build the netlist"; }
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1 || true
grep '^chain\|^scan_shift' "$work/scan_shift.log" || true
grep -qx "scan_shift: PASS $count chains" "$work/scan_shift.log" || fail "see $work/scan_shift.log"

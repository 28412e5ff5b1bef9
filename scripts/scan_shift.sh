#!/usr/bin/env bash
# Scan shift simulation of a gate netlist through every chain
#   [ECO_PATCH=PATCH] scripts/scan_shift.sh NETLIST [WORK_DIR]
set -euo pipefail

if (($# < 1)) || [[ ! -f $1 ]]; then
  echo "SCAN SHIFT FAIL: no netlist at '${1:-}'" >&2
  exit 1
fi
netlist=$(realpath "$1")

# Spares that a metal-only patch puts to use
used=""
if [[ -n ${ECO_PATCH:-} ]]; then
  if [[ ! -f $ECO_PATCH ]]; then
    echo "SCAN SHIFT FAIL: no patch at '$ECO_PATCH'"
    exit 1
  fi
  used=$(sed 's/#.*//' "$ECO_PATCH" | awk '$1 == "spare" && NF == 2 { gsub(/\\/, "", $2); print $2 }' | paste -sd ' ')
fi
cd "$(dirname "$0")/.."
work=${2:-build/scan_shift}
threads=${THREADS:-4}
seed=${SEED:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Cell models from the kit's Liberty
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"

# Flip-flops in the netlist, by the cells whose models have a clock edge.
# Spare flops are held in reset off the chains, so they are counted apart,
# unless the patch puts them to use on a chain.
flop_cells=$(awk '/^module / { name = $2; sub(/\(.*/, "", name) } /always @\(posedge/ { print name }' "$work/cells.v" | sort -u | paste -sd '|')
flops=$(grep -E "^ *($flop_cells) " "$netlist" | grep -cvE "^ *[A-Za-z0-9_]+ +spare_" || true)
spares=$(grep -cE "^ *($flop_cells) +spare_" "$netlist" || true)
in_use=0
for name in $used; do
  if grep -qE "^ *($flop_cells) +$name " "$netlist"; then
    in_use=$((in_use + 1))
  fi
done
flops=$((flops + in_use))
spares=$((spares - in_use))
if ((flops == 0)); then
  echo "SCAN SHIFT FAIL: no flip-flops in $netlist"
  exit 1
fi

# SRAM models, with the behavioural cores that they instantiate
srams=()
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done
srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Verilator refuses an instance named like a net, which the scan stitching
# does for its buffers and ties, so those instances are renamed in a copy.
awk 'NR == FNR {
       if ($1 == "wire") { name = ($2 ~ /^\[/) ? $3 : $2; sub(/;$/, "", name); wires[name] = 1 }
       next
     }
     /^ *[A-Za-z_][A-Za-z0-9_]* [A-Za-z_][A-Za-z0-9_]* \(/ && ($2 in wires) { sub(" " $2 " \\(", " " $2 "_cell (") }
     { print }' "$netlist" "$netlist" > "$work/netlist.v"

verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -DFUNCTIONAL \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
  tb/scan/scan_shift_tb.sv "$work/cells.v" "${srams[@]}" "$work/netlist.v" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "SCAN SHIFT FAIL: the build failed"; exit 1; }

status=0
"$work/obj/scan_shift_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +flops="$flops" +spares="$spares" +used="$in_use" +seed="$seed" > "$work/sim.log" 2>&1 || status=$?
grep -vE 'SCAN SHIFT|Verilog \$finish' "$work/sim.log" || true
verdict=$(grep -oE 'SCAN SHIFT (PASS|FAIL).*' "$work/sim.log" | tail -1 || true)
if ((status != 0)) || [[ $verdict != "SCAN SHIFT PASS"* ]]; then
  echo "${verdict:-SCAN SHIFT FAIL: the simulation stopped without a verdict (exit $status)}"
  exit 1
fi
echo "$verdict"

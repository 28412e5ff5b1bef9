#!/usr/bin/env bash
# Functional block of the tester program on the RTL and on the final netlist
#   [NETLIST=..] [DESIGN=design.json] scripts/functional_check.sh [--cases] [BLOCK_JSON]
# --cases applies the bad inputs of tests/cases/functional instead, each of
# which must end in mismatches on both.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=0
if [[ ${1:-} == --cases ]]; then
  cases=1
  shift
fi
block=${1:-build/functional/functional_block.json}
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
design=${DESIGN:-design.json}
seeds=${SEEDS:-1 2 3}
work=$(dirname "$block")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
threads=2

fail() {
  echo "FUNCTIONAL BLOCK FAIL: $*"
  exit 1
}

[[ -f $block ]] || fail "no block at '$block' (make functional-block)"
[[ -f $netlist ]] || fail "no netlist at '$netlist'"
[[ -f $design ]] || fail "no design description at '$design'"
mkdir -p "$work"

# Cell models from the kit's Liberty
if [[ ! -s $work/cells.v ]]; then
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    || fail "the cell models could not be written"
fi

# Verilator refuses an instance named like a net, which the scan stitching
# does for its buffers and ties, so those instances are renamed in a copy
if [[ ! $work/netlist.v -nt $netlist ]]; then
  awk 'NR == FNR {
         if ($1 == "wire") { name = ($2 ~ /^\[/) ? $3 : $2; sub(/;$/, "", name); wires[name] = 1 }
         next
       }
       /^ *[A-Za-z_][A-Za-z0-9_]* [A-Za-z_][A-Za-z0-9_]* \(/ && ($2 in wires) { sub(" " $2 " \\(", " " $2 "_cell (") }
       { print }' "$netlist" "$netlist" > "$work/netlist.v" || fail "the netlist could not be copied"
fi

# The RTL files and defines of the level, from its design description
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; print("\n".join(f"-D{name}" for name in json.load(open(sys.argv[1])).get("defines", [])))' "$design")
((${#rtl[@]} > 0)) || fail "$design lists no RTL files"
srams=()
for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done
srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
bench=(tb/functional/functional_cells.sv tb/functional/functional_tb.sv)

# RTL with the project's SRAM models, the netlist with the kit's
build() {
  local model=$1
  shift
  local binary=$work/$model/functional_tb
  local options=(-DFUNCTIONAL -DNETLIST)
  local newest
  newest=$(ls -t "$@" | head -1)
  if [[ $model == rtl ]]; then
    options=(-DFUNCTIONAL "${defines[@]}")
    newest=$(ls -t "$@" "$design" | head -1)
  fi
  if [[ -x $binary && $binary -nt $newest ]]; then
    return 0
  fi
  rm -rf "$work/$model"
  mkdir -p "$work/$model"
  timeout 3600 verilator --binary --timing -j $threads --build-jobs $threads \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique "${options[@]}" \
    --top-module functional_tb --Mdir "$work/$model/obj" -o ../functional_tb "$@" \
    > "$work/$model/build.log" 2>&1 || { tail -20 "$work/$model/build.log"; fail "the $model bench does not build"; }
}
build rtl "${bench[@]}" "$work/cells.v" tb/models/sram_faults.sv tb/models/sram_models.sv "${rtl[@]}"
build netlist "${bench[@]}" "$work/cells.v" "${srams[@]}" "$work/netlist.v"

# One run: the verdict line, or a failure of the check itself
verdict=""
run() {
  local model=$1 vectors=$2 seed=$3 log=$4
  shift 4
  local status=0
  timeout 1200 "$work/$model/functional_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +vectors="$vectors" "$@" > "$log" 2>&1 || status=$?
  verdict=$(grep -oE 'FUNCTIONAL BLOCK (PASS|FAIL).*' "$log" | tail -1)
  if [[ -z $verdict ]]; then
    fail "the $model run stopped without a verdict (exit $status, log $log)"
  fi
}

if ((cases == 0)); then
  counts=$(python3 tb/functional/vectors.py "$block" "$work/vectors.txt") || { echo "$counts"; exit 1; }
  read -r vectors strobes z_strobes <<< "$counts"
  expected="$vectors vectors, $strobes strobes ($z_strobes at high impedance), 0 mismatches"
  failed=0
  for model in rtl netlist; do
    for seed in $seeds; do
      run $model "$work/vectors.txt" "$seed" "$work/$model/seed$seed.log"
      grep '^MISMATCH' "$work/$model/seed$seed.log" | head -20
      if [[ $verdict == "FUNCTIONAL BLOCK PASS: $expected" ]]; then
        echo "$model, random start $seed: $verdict"
      else
        echo "$model, random start $seed: ${verdict/PASS/FAIL} (the block has $vectors vectors and $strobes strobes)"
        failed=$((failed + 1))
      fi
    done
  done
  if ((failed > 0)); then
    fail "$failed of $((2 * $(wc -w <<< "$seeds"))) runs, $vectors vectors, $strobes strobes each"
  fi
  echo "FUNCTIONAL BLOCK PASS: RTL and netlist, $(wc -w <<< "$seeds") random starts each, $vectors vectors, $strobes strobes ($z_strobes at high impedance), 0 mismatches"
  exit 0
fi

# Bad inputs: each must make both runs miscompare
mkdir -p "$work/cases"
refused=0
total=0
for case in tests/cases/functional/*.json; do
  name=$(basename "$case" .json)
  total=$((total + 1))
  python3 tb/functional/bad_case.py "$block" "$case" "$work/cases/$name.json" || exit 1
  counts=$(python3 tb/functional/vectors.py "$work/cases/$name.json" "$work/cases/$name.txt") || { echo "$counts"; exit 1; }
  mapfile -t plusargs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("plusargs", [])))' "$case")
  both=1
  for model in rtl netlist; do
    run $model "$work/cases/$name.txt" 1 "$work/cases/$name.$model.log" "${plusargs[@]}"
    if [[ $verdict =~ ^FUNCTIONAL\ BLOCK\ FAIL:\ .*\ ([1-9][0-9]*)\ mismatches$ ]]; then
      echo "$name, $model: refused, ${BASH_REMATCH[1]} mismatches, first: $(grep -m1 '^MISMATCH' "$work/cases/$name.$model.log")"
    else
      echo "$name, $model: not refused ($verdict)"
      both=0
    fi
  done
  refused=$((refused + both))
done
((total > 0)) || fail "no bad inputs in tests/cases/functional"
if ((refused != total)); then
  fail "$refused of $total bad inputs refused on both models"
fi
echo "FUNCTIONAL BLOCK CASES PASS: $refused of $total bad inputs refused on the RTL and the netlist"

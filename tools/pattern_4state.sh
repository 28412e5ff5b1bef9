#!/usr/bin/env bash
# The tester program's first part in the four-state simulator (poppy): the
# chain test and the first scan patterns, the first transition patterns of
# each burst, then the functional block alone from an unknown start. No
# strobe may see X where the STIL expects a value.
#   [PATTERNS=N] [TRANSITIONS=N] tools/pattern_4state.sh [STIL [NETLIST [WORK_DIR]]]
set -uo pipefail
cd "$(dirname "$0")/.."
stil=${1:-build/patterns/aucuba.stil}
netlist=${2:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
work=${3:-$(dirname "$stil")/4state}
# About five minutes of simulation: the chain test and 220 patterns took
# 359 s
patterns=${PATTERNS:-180}
transitions=${TRANSITIONS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$stil" "$netlist"; do
  if [[ ! -f $file ]]; then
    echo "PATTERN 4STATE FAIL: no file at '$file'"
    exit 1
  fi
done
mkdir -p "$work"

python3 tb/patterns/taps.py "$netlist" "$work/pattern_taps.svh" "$work/taps.txt" || exit 1
macros=$(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)
for macro in $macros; do
  if ! grep -q "^\`ifdef MONITOR_$macro\$" tb/patterns/pattern_replay_tb.sv; then
    echo "PATTERN 4STATE FAIL: the testbench has no macro monitor for $macro"
    exit 1
  fi
done
{
  echo "-DFUNCTIONAL"
  for macro in $macros; do
    echo "-DMONITOR_$macro"
  done
  echo "-nospecify"
  echo "-I $work"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "tb/patterns/cell_models.sv"
  for macro in $macros; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$netlist"
  echo "tb/patterns/pattern_replay_tb.sv"
} > "$work/replay.f"

scan_part=chain
((patterns > 0)) && scan_part="chain,0:$((patterns - 1))"

# The first transition patterns of each burst kind, and the first that
# launch a reset release in each domain with each kind
runs=(scan functional)
if grep -q '"leave_test_mode"' "$stil"; then
  listing=$(python3 atpg/stil_read.py patterns "$stil") || { echo "$listing"; echo "PATTERN 4STATE FAIL: no pattern list"; exit 1; }
  chosen=$( {
    awk -v count="$transitions" '$1 ~ /^t[0-9]+$/ && seen[$3]++ < count { print substr($1, 2) }' <<< "$listing"
    grep -oE 'transition pattern [0-9]+: burst [a-z]+, reset launch (core|sys)' "$stil" \
      | awk '!seen[$5 $NF]++ { sub(":", "", $3); print $3 }'
  } | sort -un | sed 's/^/t/' | paste -sd,)
  if [[ -z $chosen ]]; then
    echo "PATTERN 4STATE FAIL: no transition pattern chosen"
    exit 1
  fi
  runs=(scan transition functional)
fi

failed=0
passed=0
for run in "${runs[@]}"; do
  part=$scan_part
  [[ $run == functional ]] && part=functional
  [[ $run == transition ]] && part=$chosen
  start=$SECONDS
  if ! python3 atpg/stil_read.py stream "$stil" --part "$part" -o "$work/$run.stream" 2> "$work/$run.reader.log"; then
    cat "$work/$run.reader.log"
    echo "FAIL four-state $run: the STIL reader stopped"
    failed=$((failed + 1))
    continue
  fi
  timeout 1800 poppy sim -f "$work/replay.f" --top pattern_replay_tb --threads 3 --build-threads 3 \
    --cache "$work/cache" +stream="$work/$run.stream" +taps="$work/taps.txt" > "$work/$run.log" 2>&1
  status=$?
  grep -E '^(MISCOMPARE|LOAD MISMATCH|MONITOR)' "$work/$run.log" | head -20
  verdict=$(grep -oE 'PATTERN REPLAY (PASS|FAIL): .*' "$work/$run.log" | tail -1)
  if ((status == 0)) && [[ $verdict == "PATTERN REPLAY PASS"* ]]; then
    echo "PASS four-state $run ($part), $((SECONDS - start)) s: ${verdict#PATTERN REPLAY PASS: }"
    passed=$((passed + 1))
  else
    echo "FAIL four-state $run ($part), exit $status: ${verdict:-no verdict}, log $work/$run.log"
    failed=$((failed + 1))
  fi
done
echo "four-state pattern replay: $passed passed, $failed failed"
((failed == 0 && passed == ${#runs[@]}))

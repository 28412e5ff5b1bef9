#!/usr/bin/env bash
# Tester program from the STIL file through the pads of a gate netlist
#   [PART=chain,functional,N:M,tN:M,transition] [CHUNKS=N JOBS=N] [STOP=1] [FAULT=N] [RECORD=FILE] [REPORT=N] \
#     scripts/pattern_replay.sh [STIL [NETLIST [WORK_DIR]]]
set -uo pipefail
cd "$(dirname "$0")/.."

stil=${1:-build/patterns/aucuba.stil}
netlist=${2:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
work=${3:-$(dirname "$stil")/replay}
part=${PART:-all}
threads=${THREADS:-3}
chunks=${CHUNKS:-1}
jobs=${JOBS:-1}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
for file in "$stil" "$netlist"; do
  if [[ ! -f $file ]]; then
    echo "PATTERN REPLAY FAIL: no file at '$file'"
    exit 1
  fi
done
if ((chunks > 1)) && [[ -n ${RECORD:-} ]]; then
  echo "PATTERN REPLAY FAIL: RECORD takes one run, not CHUNKS=$chunks"
  exit 1
fi
mkdir -p "$work"
start=$SECONDS

# The build is kept while the netlist and the testbench are unchanged
stamp=$(cat "$netlist" tb/patterns/*.sv tb/patterns/taps.py "$0" | sha256sum | cut -c1-16)
if [[ ! -x $work/obj/pattern_replay_tb || $(cat "$work/build.stamp" 2>/dev/null) != "$stamp" ]]; then
  rm -f "$work/build.stamp"
  yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    || { echo "PATTERN REPLAY FAIL: no cell models"; exit 1; }

  # The kit's model and the testbench's monitor for every macro type
  srams=()
  defines=()
  for macro in $(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u); do
    if ! grep -q "^\`ifdef MONITOR_$macro\$" tb/patterns/pattern_replay_tb.sv; then
      echo "PATTERN REPLAY FAIL: the testbench has no macro monitor for $macro"
      exit 1
    fi
    srams+=("$kit/sg13g2_sram/verilog/$macro.v")
    defines+=(-DMONITOR_$macro)
  done
  srams+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

  # Verilator refuses an instance named like a net, so those are renamed
  awk 'NR == FNR {
         if ($1 == "wire") { name = ($2 ~ /^\[/) ? $3 : $2; sub(/;$/, "", name); wires[name] = 1 }
         next
       }
       /^ *[A-Za-z_][A-Za-z0-9_]* [A-Za-z_][A-Za-z0-9_]* \(/ && ($2 in wires) { sub(" " $2 " \\(", " " $2 "_cell (") }
       { print }' "$netlist" "$netlist" > "$work/netlist.v"
  python3 tb/patterns/taps.py "$work/netlist.v" "$work/pattern_taps.svh" "$work/taps.txt" || exit 1

  if grep -qE '^ *input .*\bfault_select\b' "$netlist"; then
    defines+=(-DFAULT_SELECT)
  fi
  verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -DFUNCTIONAL "${defines[@]}" -I"$work" \
    --top-module pattern_replay_tb --Mdir "$work/obj" -o pattern_replay_tb \
    tb/patterns/pattern_replay_tb.sv tb/patterns/cell_models.sv "$work/cells.v" "${srams[@]}" "$work/netlist.v" \
    > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "PATTERN REPLAY FAIL: the build failed"; exit 1; }
  echo "$stamp" > "$work/build.stamp"
  echo "built in $((SECONDS - start)) s"
fi

# One run of a part. The reader feeds the cycle stream through a pipe, so
# that no file of the whole program is written.
replay() {
  local part=$1 name=$2
  local fifo=$work/$name.fifo
  local reader status read_status verdict
  rm -f "$fifo" "$work/$name.verdict"
  mkfifo "$fifo"
  python3 atpg/stil_read.py stream "$stil" --part "$part" -o "$fifo" 2> "$work/$name.reader.log" &
  reader=$!
  local args=(+stream="$fifo" +taps="$work/taps.txt" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1)
  [[ -n ${STOP:-} ]] && args+=(+stop)
  [[ -n ${FAULT:-} ]] && args+=(+fault="$FAULT")
  [[ -n ${REPORT:-} ]] && args+=(+report="$REPORT")
  [[ -n ${RECORD:-} ]] && args+=(+record="$RECORD")
  timeout "${TIMEOUT:-7200}" "$work/obj/pattern_replay_tb" "${args[@]}" > "$work/$name.log" 2>&1
  status=$?
  # A simulator that stopped early leaves the reader on a full pipe
  if ((status != 0)); then
    exec 3<> "$fifo"
    exec 3>&-
  fi
  wait "$reader"
  read_status=$?
  rm -f "$fifo"

  verdict=$(grep -oE 'PATTERN REPLAY (PASS|FAIL).*' "$work/$name.log" | grep -v 'FAIL$' | tail -1)
  if [[ -z $verdict ]]; then
    verdict=$(grep -oE 'PATTERN REPLAY (PASS|FAIL).*' "$work/$name.log" | tail -1)
  fi
  if ((status != 0)) || [[ $verdict != "PATTERN REPLAY PASS"* ]]; then
    ((status == 124)) && verdict="PATTERN REPLAY FAIL: time-out"
    verdict=${verdict:-PATTERN REPLAY FAIL: the simulation stopped without a verdict (exit $status)}
  elif ((read_status != 0)); then
    verdict="PATTERN REPLAY FAIL: the STIL reader stopped (exit $read_status, see $work/$name.reader.log)"
  fi
  echo "$verdict" > "$work/$name.verdict"
}

run=$SECONDS
if ((chunks == 1)); then
  replay "$part" sim
  grep -vE 'PATTERN REPLAY|Verilog \$finish|^- tb/patterns|^%Error: .*fatal' "$work/sim.log" | head -60
  grep -E 'STIL READ' "$work/sim.reader.log" || true
  verdict=$(cat "$work/sim.verdict")
  echo "replay of $part took $((SECONDS - run)) s"
  echo "$verdict"
  [[ $verdict == "PATTERN REPLAY PASS"* ]]
  exit
fi

# Runs of about equal length side by side. Each run starts with its own
# load, so no run depends on another.
parts=$(python3 atpg/stil_read.py chunks "$stil" --part "$part" --count "$chunks") \
  || { echo "$parts"; echo "PATTERN REPLAY FAIL: no chunks of $part"; exit 1; }
mapfile -t parts <<< "$parts"
names=()
for index in "${!parts[@]}"; do
  while (($(jobs -rp | wc -l) >= jobs)); do
    wait -n
  done
  names+=("chunk$index")
  replay "${parts[index]}" "chunk$index" &
done
wait

failed=0
for index in "${!parts[@]}"; do
  name=chunk$index
  verdict=$(cat "$work/$name.verdict" 2>/dev/null)
  if [[ $verdict != "PATTERN REPLAY PASS"* ]]; then
    grep -vE 'PATTERN REPLAY|Verilog \$finish|^- tb/patterns|^%Error: .*fatal' "$work/$name.log" | head -20
    echo "chunk $index (${parts[index]}): ${verdict:-no verdict}"
    failed=$((failed + 1))
  else
    echo "chunk $index (${parts[index]}): ${verdict#PATTERN REPLAY PASS: }"
  fi
done
echo "replay of $part in ${#parts[@]} chunks, $jobs at a time, took $((SECONDS - run)) s"
if ((failed)); then
  echo "PATTERN REPLAY FAIL: $failed of ${#parts[@]} chunks failed"
  exit 1
fi

# The figures of the chunks added up, in the words of one run
python3 - "${names[@]/#/$work/}" <<'EOF'
import re
import sys

sums = None
for name in sys.argv[1:]:
    with open(name + ".verdict") as handle:
        line = handle.read().strip()
    numbers = [int(value) for value in re.findall(r"\d+", line)]
    sums = numbers if sums is None else [total + value for total, value in zip(sums, numbers)]
values = iter(sums)
print(re.sub(r"\d+", lambda _: str(next(values)), line))
EOF

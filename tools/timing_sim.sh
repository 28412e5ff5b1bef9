#!/usr/bin/env bash
# Transition patterns at speed in poppy, on the kit's cell models with the
# netlist's SDF. Exit 1 for miscompares, violations or unplaced SDF entries,
# 2 for a run that could not be judged.
#   [CORE_PERIOD=ps] [SURVEY=1] [STOP=1] [REPORT=N] [MACROS=zero] [CHECKS=off] [THREADS=N] \
#     tools/timing_sim.sh NETLIST ACCESS SDF STIMULUS WORK_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
if (($# != 5)); then
  echo "usage: tools/timing_sim.sh NETLIST ACCESS SDF STIMULUS WORK_DIR"
  exit 2
fi
netlist=$1
access=$2
sdf=$3
stimulus=$4
work=$5
threads=${THREADS:-3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in "$netlist" "$access" "$sdf" "$stimulus"; do
  if [[ ! -f $file ]]; then
    echo "TIMING SIM FAIL: no file at '$file'"
    exit 2
  fi
done
mkdir -p "$work"

python3 tb/timing_sim/probes.py --access "$access" --netlist "$netlist" --out "$work/timing_probes.svh" || exit 2
macros=$(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)

# The kit's models with their specify blocks: FUNCTIONAL stays undefined.
# Negative setup and hold limits act, as the Liberty gives them, and the
# SDF's max values are taken. MACROS=zero puts the project's zero-delay SRAM
# models in place of the kit's, for an SDF without the macros, and
# CHECKS=off makes every flop sample at its clock pin.
{
  echo "-I $work"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "tb/timing_sim/pad_models.sv"
  if [[ ${MACROS:-} == zero ]]; then
    echo "tb/models/sram_faults.sv"
    echo "tb/models/sram_models.sv"
  else
    for macro in $macros; do
      echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  fi
  echo "$netlist"
  echo "tb/timing_sim/timing_sim_tb.sv"
} > "$work/timing_sim.f"

args=(+stimulus="$stimulus" +sdf="$sdf")
[[ -n ${CORE_PERIOD:-} ]] && args+=(+core_period="$CORE_PERIOD")
[[ -n ${SURVEY:-} ]] && args+=(+survey)
[[ -n ${STOP:-} ]] && args+=(+stop)
[[ -n ${REPORT:-} ]] && args+=(+report="$REPORT")
[[ ${CHECKS:-} == off ]] && args+=(+notimingchecks)
start=$SECONDS
cache=$work/cache${MACROS:+_$MACROS}
timeout "${TIMEOUT:-7200}" poppy sim -f "$work/timing_sim.f" --top timing_sim_tb --timescale 1ns/1ps \
  -sdf_mtm max -neg_tchk --violations warn --threads "$threads" --build-threads "$threads" --cache "$cache" \
  "${args[@]}" > "$work/sim.log" 2>&1
status=$?

# SDF entries the simulator could not place
unplaced=$(grep -E "warning: .*: [0-9]+ entries were not applied" "$work/sim.log" \
  | grep -oE '[0-9]+ entries' | awk '{ total += $1 } END { print total + 0 }')
if ((unplaced > 0)); then
  echo "SDF ANNOTATION FAIL: $unplaced entries of $sdf left unannotated"
elif grep -qiE "sdf.*(error|cannot|not found)" "$work/sim.log"; then
  grep -iE "sdf.*(error|cannot|not found)" "$work/sim.log" | head -5
  echo "SDF ANNOTATION FAIL: the simulator did not read $sdf"
  unplaced=-1
else
  echo "SDF ANNOTATION PASS: every entry of $sdf annotated"
fi

# Timing check violations, by check and by cell
grep -E "warning: timing check \\\$[a-z]+ failed in " "$work/sim.log" > "$work/violations.txt"
violations=$(wc -l < "$work/violations.txt")
if ((violations > 0)); then
  sed -E 's/.*timing check \$([a-z]+) failed in ([^ ]+( [^ ]+)?) at tick ([0-9]+).*/\1 \2 \4/' "$work/violations.txt" \
    | awk '{ count[$1]++ } END { for (kind in count) printf "  %s %d\n", kind, count[kind] }'
  head -5 "$work/violations.txt" | sed -E 's/^.*warning: /  /'
fi
echo "timing checks: $violations violations"

grep -E '^(MISCOMPARE|MACRO|PATTERN|COLLISION|patterns by burst|core_clk period)' "$work/sim.log" | head -80
verdict=$(grep -oE 'TIMING SIM (PASS|FAIL): .*' "$work/sim.log" | tail -1)
echo "simulation took $((SECONDS - start)) s, log $work/sim.log"
if [[ -z $verdict ]] || ((unplaced < 0)); then
  ((status == 124)) && verdict="time-out"
  echo "TIMING SIM FAIL: no verdict (exit $status): ${verdict:-$(tail -3 "$work/sim.log" | tr '\n' ' ')}"
  exit 2
fi
if [[ $verdict == "TIMING SIM FAIL: "*" miscompares "* ]] || ((unplaced > 0 || violations > 0)); then
  echo "${verdict/PASS/FAIL}, $violations timing check violations"
  exit 1
fi
if [[ $verdict != "TIMING SIM PASS"* ]] || ((status != 0)); then
  echo "TIMING SIM FAIL: $verdict (exit $status)"
  exit 2
fi
echo "$verdict, no timing check violation"

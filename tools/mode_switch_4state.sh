#!/usr/bin/env bash
# The mode switch of the at-speed bursts on a gate netlist in the four-state simulator (poppy)
#   [THREADS=N] tools/mode_switch_4state.sh NETLIST WORK_DIR [CLOCK_PAD_HELD_HIGH]
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-}
work=${2:-}
high=${3:-}
threads=${THREADS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
if [[ -z $work || ! -f $netlist ]]; then
  echo "MODE SWITCH SIM FAIL: no netlist at '$netlist' or no work folder"
  exit 1
fi
mkdir -p "$work"

python3 scripts/mode_switch.py "$netlist" --probes "$work/mode_switch_clocks.svh" || exit 1
macros=$(grep -oE '^ *RM_IHPSG13_[A-Za-z0-9_]+' "$netlist" | sort -u)
{
  echo "-DFUNCTIONAL"
  echo "-nospecify"
  echo "-I $work"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_io/verilog/sg13g2_io.v"
  for macro in $macros; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$netlist"
  echo "tb/mode_switch/mode_switch_tb.sv"
} > "$work/mode_switch.f"

start=$SECONDS
timeout 1800 poppy sim -f "$work/mode_switch.f" --top mode_switch_tb --threads "$threads" --build-threads "$threads" \
  --cache "$work/cache" ${high:+"+high=$high"} > "$work/sim.log" 2>&1
status=$?
grep -E '^MODE SWITCH (EDGE|NOT LOW|PULSES)' "$work/sim.log" | head -20
verdict=$(grep -oE 'MODE SWITCH SIM (PASS|FAIL): .*' "$work/sim.log" | tail -1)
echo "${verdict:-MODE SWITCH SIM FAIL: no verdict, exit $status, log $work/sim.log} ($((SECONDS - start)) s)"
((status == 0)) && [[ $verdict == "MODE SWITCH SIM PASS"* ]]

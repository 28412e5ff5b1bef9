#!/usr/bin/env bash
# Every bench run of design.json in the four-state simulator (poppy): no
# output may stay unknown after reset, which the bench checks in each run.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/bench_4state
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

{
  echo "-DFUNCTIONAL"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "tb/models/sram_faults.sv"
  echo "tb/models/sram_models.sv"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))'
  ls tb/*.sv
} > "$out/bench.f"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  # shellcheck disable=SC2086
  timeout 600 poppy sim -f "$out/bench.f" --top aucuba_tb --cache "$out/cache" $run +period_ns=$period \
    > "$out/$name.log" 2>&1
  status=$?
  last=$(grep -E "BENCH (PASS|FAIL)" "$out/$name.log" | tail -1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]]; then
    echo "PASS $run"
    passed=$((passed + 1))
  else
    echo "FAIL $run (exit $status, log $out/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "four-state bench: $passed passed, $failed failed"
((failed == 0 && passed > 0))

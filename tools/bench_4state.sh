#!/usr/bin/env bash
# Every bench run of design.json in the four-state simulator (poppy): no
# output may stay unknown after reset, which the bench checks in each run.
#   tools/bench_4state.sh [DESIGN_JSON [OUT_DIR]]
# names another design description, such as a fix's patched copy.
set -uo pipefail
cd "$(dirname "$0")/.."
design=${1:-design.json}
out=${2:-build/bench_4state}
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Bench files and the SRAM models beside them, from the design description
mapfile -t bench_files < <(python3 -c '
import glob, json, sys
bench = json.load(open(sys.argv[1]))["bench"]
for pattern in bench["files"]:
    print("\n".join(sorted(glob.glob(pattern))))' "$design")
if ((${#bench_files[@]} == 0)); then
  echo "no bench files in $design"
  exit 1
fi
models=$(dirname "${bench_files[0]}")/models

{
  echo "-DFUNCTIONAL"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$models/sram_faults.sv"
  echo "$models/sram_models.sv"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
for name in d.get("defines") or []:
    print(f"+define+{name}")
for name in d["bench"].get("defines") or []:
    print(f"+define+{name}")
print("\n".join(d["files"]))' "$design"
  printf '%s\n' "${bench_files[@]}"
} > "$out/bench.f"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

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

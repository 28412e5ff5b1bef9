#!/usr/bin/env bash
# SRAM model comparison in the four-state simulator (poppy), once from the
# models' unknown start and once with X on random input bits, for the
# macros of both chips
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/sram_model_check
cycles=${SRAM_CHECK_CYCLES:-50000}

# The two-state check makes the renamed kit copies that this run reads
scripts/sram_model_check.sh || exit 1

failed=0
for variant in plain x_inputs; do
  args=(+cycles="$cycles" +seed="${SRAM_CHECK_SEED:-1}")
  [[ $variant == x_inputs ]] && args+=(+x_inputs)
  timeout 600 poppy sim -DFUNCTIONAL -DAUCUBA_DEEP --top sram_model_check_tb --threads 2 --build-threads 2 \
    --cache "$out/poppy_cache" "$out/own/sram_faults.sv" "$out/own/sram_models.sv" "$out"/kit/*.v \
    tb/models/sram_model_check_tb.sv "${args[@]}" > "$out/4state_$variant.log" 2>&1
  status=$?
  sed "s/^/four-state $variant: /" < <(grep -E '^(RM_IHPSG13|Two-port|MISMATCH)' "$out/4state_$variant.log")
  results=$(grep -cE "^RM_IHPSG13_[^ ]+: $cycles cycles, 0 mismatches" "$out/4state_$variant.log")
  if ((status != 0 || results != 4)); then
    echo "FAIL four-state $variant (exit $status, log $out/4state_$variant.log)"
    failed=$((failed + 1))
  fi
done

echo "four-state sram models: $((2 - failed)) passed, $failed failed"
((failed == 0))

#!/usr/bin/env bash
# Own SRAM models against the kit's functional models, cycle by cycle at the pins,
# for the macros of both chips.
# Usage: scripts/sram_model_check.sh [PATCH], where PATCH changes a copy of
# the own models and the check must then fail. SRAM_CHECK_OUT moves the build.
set -uo pipefail
cd "$(dirname "$0")/.."

patch_file=${1:-}
cycles=${SRAM_CHECK_CYCLES:-50000}
seed=${SRAM_CHECK_SEED:-1}
out=${SRAM_CHECK_OUT:-build/sram_model_check}
[[ -n $patch_file ]] && out=${out}_$(basename "$patch_file" .patch)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
        RM_IHPSG13_1P_1024x32_c2_bm_bist)

rm -rf "$out"
mkdir -p "$out/kit" "$out/own"

# Kit models under other names, beside the own ones
for file in "${macros[@]/%/.v}" RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  if [[ ! -f $kit/$file ]]; then
    echo "FAIL $kit/$file is missing"
    exit 1
  fi
  sed 's/RM_IHPSG13_/KIT_RM_IHPSG13_/g' "$kit/$file" > "$out/kit/$file"
done

# Own models, changed by the patch if one is given
cp tb/models/sram_faults.sv tb/models/sram_models.sv "$out/own/"
if [[ -n $patch_file ]] && ! patch -s "$out/own/sram_models.sv" < "$patch_file"; then
  echo "FAIL $patch_file does not apply to tb/models/sram_models.sv"
  exit 1
fi

# Verilator keeps the kit's warnings from stopping the build. AUCUBA_DEEP adds
# the derivative's event bank to the chip's three macros.
if ! verilator --binary --timing -j 2 --build-jobs 2 -DFUNCTIONAL -DAUCUBA_DEEP -Wno-fatal \
    --top-module sram_model_check_tb -Mdir "$out/obj" \
    "$out/own/sram_faults.sv" "$out/own/sram_models.sv" "$out"/kit/*.v \
    tb/models/sram_model_check_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL the comparison bench does not build (log $out/build.log)"
  exit 1
fi

timeout 600 "$out/obj/Vsram_model_check_tb" +cycles="$cycles" +seed="$seed" > "$out/run.log" 2>&1
status=$?
grep -E "^(MISMATCH|Two-port)" "$out/run.log" | head -11

passed=0
failed=0
for macro in "${macros[@]}"; do
  line=$(grep "^$macro: " "$out/run.log")
  if [[ -z $line ]]; then
    echo "FAIL $macro: no result (exit $status, log $out/run.log)"
    failed=$((failed + 1))
  elif [[ $line =~ ^$macro:\ $cycles\ cycles,\ 0\ mismatches ]]; then
    echo "PASS $line"
    passed=$((passed + 1))
  else
    echo "FAIL $line"
    failed=$((failed + 1))
  fi
done

echo "sram models: $passed passed, $failed failed"
((status == 0 && failed == 0 && passed == ${#macros[@]}))

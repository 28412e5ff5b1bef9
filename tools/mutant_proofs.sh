#!/usr/bin/env bash
# Mutants proved equal to rtl/ at the chip's pins (eqcheck)
set -u

mutants=()
for mutant in "$@"; do
  mutants+=("$(readlink -f "$mutant")")
done
cd "$(dirname "$0")/.."

threads=${THREADS:-3}
budget=${MUTANT_BUDGET_S:-1800}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_2P_256x16 RM_IHPSG13_1P_256x16 RM_IHPSG13_1P_512x32"

if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(tools/mutant_proofs/*.diff)
fi

# eqcheck refuses paths through the build link
mkdir -p "${MUTANT_PROOFS_DIR:-build/mutant_proofs}"
work=$(readlink -f "${MUTANT_PROOFS_DIR:-build/mutant_proofs}")
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Libraries. The kit's input pad is read as a box, which would cut the
# resets and the held test pins off from the logic, so a copy of the pad
# library leaves it out and tools/eqcheck_pads.v gives it as a buffer.
stdcell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
io_lib=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
sram_libs=()
for macro in $macros; do
  sram_libs+=("$sram/lib/${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "$stdcell_lib" "$io_lib" "${sram_libs[@]}"; do
  lib_args+=(--lib "$lib")
done
awk '/^ *cell *\( *"?sg13g2_IOPadIn"? *\)/ { skip = 1; depth = 0 }
  skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed;
         if (depth <= 0 && opened + closed > 0) skip = 0; next } { print }' \
  "$io_lib" > "$work/io_pads.lib"
job_libs="'$stdcell_lib', 'in/io_pads.lib'"
for lib in "${sram_libs[@]}"; do
  job_libs="$job_libs, '$lib'"
done

# Reference of the design as it stands in rtl/
gatesyn ref --top aucuba_chip "${lib_args[@]}" --threads "$threads" \
  --findings "$work/ref.found" -o "$work/ref.v" $rtl_files > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

failed=0
for mutant in "${mutants[@]}"; do
  name=$(basename "$mutant" .diff)
  dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir/in" "$dir/reports"

  # Mutated copy
  cp -r rtl "$dir/rtl"
  if ! patch -d "$dir" -p1 --fuzz=0 --batch --quiet < "$mutant" || diff -rq rtl "$dir/rtl" > /dev/null; then
    echo "$name: FAIL, the diff does not apply to rtl/"
    failed=1
    continue
  fi

  # Synthesis of the copy, with the project's script
  PLATFORM_DIR=$platform SRAM_DIR=$sram SYNTH_THREADS=$threads \
  SYNTH_RTL="$(printf "$dir/%s " $rtl_files)" SYNTH_SDC=constraints/func.sdc \
  SYNTH_STAGES=$dir/stages SYNTH_REPORTS=$dir/reports SYNTH_NETLIST=$dir/in/mutant.v \
  SYNTH_MACROS="$(printf "%s_c2_bm_bist " $macros)" SYNTH_DEFINES="" \
  gatesyn tools/synth.tcl > "$dir/synth.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "$name: FAIL, synthesis of the mutated copy"
    failed=1
    continue
  fi

  # Proof
  cp "$work/ref.v" "$dir/in/ref.v"
  cp "$work/io_pads.lib" "$dir/in/io_pads.lib"
  cp tools/eqcheck_pads.v "$dir/in/pads.v"
  sed -e "s|@LIBS@|$job_libs|; s|@THREADS@|$threads|; s|@BUDGET@|$budget|" \
    tools/mutant_proofs/job.yaml > "$dir/job.yaml"
  (cd "$dir" && eqcheck --config job.yaml > proof.log 2>&1)
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$dir/proof.log" | tail -1)
  if [ $status -eq 0 ]; then
    echo "$name: PROVED, $verdict"
  else
    echo "$name: FAIL (eqcheck exit $status), ${verdict:-no verdict, see $dir/proof.log}"
    failed=1
  fi
done

exit $failed

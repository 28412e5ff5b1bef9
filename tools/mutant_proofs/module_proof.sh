#!/usr/bin/env bash
# One module, mutated by a diff, proved equal to its rtl/ self from reset (eqcheck)
#   tools/mutant_proofs/module_proof.sh MODULE DIFF
set -u

top=$1
mutant=$(readlink -f "$2")
cd "$(dirname "$0")/../.."

threads=${THREADS:-3}
budget=${MUTANT_BUDGET_S:-1800}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
stdcell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
name=$(basename "$mutant" .diff)

# eqcheck refuses paths through the build link
mkdir -p "${MUTANT_PROOFS_DIR:-build/mutant_proofs}"
dir=$(readlink -f "${MUTANT_PROOFS_DIR:-build/mutant_proofs}")/${name}_$top
rm -rf "$dir"
mkdir -p "$dir/in"
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# A harness of that name beside this script, which gives a module the
# surroundings that the chip gives it, is read after the RTL on both sides
harness=""
if [ -f "tools/mutant_proofs/$top.sv" ]; then
  harness=$(readlink -f "tools/mutant_proofs/$top.sv")
fi

# Mutated copy
cp -r rtl "$dir/rtl"
if ! patch -d "$dir" -p1 --fuzz=0 --batch --quiet < "$mutant" || diff -rq rtl "$dir/rtl" > /dev/null; then
  echo "$name ($top): FAIL, the diff does not apply to rtl/"
  exit 1
fi

# Reference of the module as it stands in rtl/
gatesyn ref --top "$top" --lib "$stdcell_lib" --threads "$threads" \
  --findings "$dir/ref.found" -o "$dir/in/ref.v" $rtl_files $harness > "$dir/ref.log" 2>&1 \
  || { tail -20 "$dir/ref.log"; exit 1; }

# The copy with MUTANT set at the module's top
PLATFORM_DIR=$platform MODULE_THREADS=$threads MODULE_TOP=$top \
MODULE_RTL="$(printf "$dir/%s " $rtl_files)$harness" \
MODULE_NETLIST=$dir/in/mutant.v \
gatesyn tools/mutant_proofs/module_synth.tcl > "$dir/synth.log" 2>&1 \
  || { echo "$name ($top): FAIL, synthesis of the mutated copy"; exit 1; }

# Proof
sed -e "s|@TOP@|$top|g; s|@LIB@|$stdcell_lib|; s|@THREADS@|$threads|; s|@BUDGET@|$budget|" \
  tools/mutant_proofs/module_job.yaml > "$dir/job.yaml"
# scan_en is held low only where the module has it
if ! grep -q "^ *input .*\bscan_en\b" "$dir/in/ref.v"; then
  sed -i '/^constants: {scan_en: 0}$/d' "$dir/job.yaml"
fi
(cd "$dir" && eqcheck --config job.yaml > proof.log 2>&1)
status=$?
verdict=$(grep -o 'Verdict: .*' "$dir/proof.log" | tail -1)
if [ $status -ne 0 ]; then
  echo "$name ($top): FAIL (eqcheck exit $status), ${verdict:-no verdict, see $dir/proof.log}"
  exit 1
fi
echo "$name ($top): PROVED, $verdict"

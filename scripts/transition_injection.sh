#!/usr/bin/env bash
# Transition faults injected one at a time into the routed netlist, replayed from the STIL file
#   [SEED=N] [JOBS=4] [BOUND=0.01] [RESUME=1] [REUSE=EARLIER_WORK]
#    [NETLIST=.. STIL=.. FAULTS=.. CHAINS=.. DETECTIONS=.. PATTERNS=.. WORK=..] scripts/transition_injection.sh
#   scripts/transition_injection.sh --case CASE.tsv    (made-up claims that must be refused)
set -uo pipefail
cd "$(dirname "$0")/.."

case_file=""
if [[ ${1:-} == --case ]]; then
  case_file=${2:-}
  [[ -f $case_file ]] || { echo "TRANSITION INJECTION FAIL: no case at '$case_file'"; exit 1; }
fi
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
stil=${STIL:-build/patterns/aucuba.stil}
faults=${FAULTS:-build/faults/faults.tsv}
chains=${CHAINS:-build/chains/scan_chains.csv}
detections=${DETECTIONS:-build/transition/detections.tsv}
patterns=${PATTERNS:-build/transition/patterns.json}
seed=${SEED:-1}
jobs=${JOBS:-4}
bound=${BOUND:-0.01}
work=${WORK:-build/transition_injection}

fail() {
  echo "TRANSITION INJECTION FAIL: $*"
  exit 1
}

for file in "$netlist" "$stil" "$faults" "$chains" "$patterns"; do
  [[ -f $file ]] || fail "no file at '$file'"
done
[[ -n $case_file || -f $detections ]] || fail "no fault classes at '$detections'"
start=$SECONDS

# Draw, with the plan written before any simulation
draw=(--seed "$seed" --faults "$faults" --patterns "$patterns" --netlist "$netlist" --chains "$chains"
  --bound "$bound")
if [[ -n $case_file ]]; then
  work=$work/cases/$(basename "$case_file" .tsv)
  mkdir -p "$work"
  python3 atpg/transition_inject.py case "$case_file" --faults "$faults" --out "$work/detections.tsv" || exit 1
  detections=$work/detections.tsv
  draw+=(--partial --undetectable 0 --information 0)
fi
mkdir -p "$work"
python3 atpg/transition_inject.py draw --detections "$detections" "${draw[@]}" --out "$work/sample.tsv" || exit 1

# One netlist with every drawn fault, built by the replay script on a cut
# of the chain test and one transition pattern, which must pass with no
# fault selected
python3 atpg/transition_inject.py instrument --sample "$work/sample.tsv" --netlist "$netlist" \
  --out "$work/netlist.v" || exit 1
python3 atpg/transition_inject.py cut "$stil" --patterns 0 -o "$work/first.stil" || exit 1
THREADS=3 PART=transition FAULT=0 scripts/pattern_replay.sh "$work/first.stil" "$work/netlist.v" "$work/build" \
  > "$work/build.log" 2>&1 || fail "the instrumented netlist does not build or replay (see $work/build.log)"
tail -1 "$work/build.log"

# Runs and report; RESUME=1 keeps the results of a stopped run, REUSE takes
# the runs of an earlier draw that drew the same faults alike
runs=(--sample "$work/sample.tsv" --build "$work/build" --stil "$stil" --patterns "$patterns" --work "$work"
  --jobs "$jobs")
[[ -n ${RESUME:-} ]] && runs+=(--resume)
[[ -n ${REUSE:-} ]] && runs+=(--reuse "$REUSE")
python3 atpg/transition_inject.py run "${runs[@]}" || exit 1
python3 atpg/transition_inject.py report --sample "$work/sample.tsv" --work "$work"
status=$?
echo "transition injection took $((SECONDS - start)) s"
exit $status

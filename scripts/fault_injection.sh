#!/usr/bin/env bash
# Stuck-at faults injected one at a time into the routed netlist, replayed from the STIL file
#   [SEED=N] [JOBS=6] [BOUND=0.006] [RESUME=1] [NETLIST=.. STIL=.. FAULTS=.. COVERAGE=.. DETECTIONS=..
#    SHIFT_DETECTIONS=.. PATTERNS=.. WORK=..] scripts/fault_injection.sh
#   scripts/fault_injection.sh --case CASE.tsv    (a coverage table that must be refused)
set -uo pipefail
cd "$(dirname "$0")/.."

case_file=""
if [[ ${1:-} == --case ]]; then
  case_file=${2:-}
  [[ -f $case_file ]] || { echo "FAULT INJECTION FAIL: no case at '$case_file'"; exit 1; }
fi
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
stil=${STIL:-build/patterns/aucuba.stil}
faults=${FAULTS:-build/faults/faults.tsv}
coverage=${COVERAGE:-build/faults/coverage.tsv}
detections=${DETECTIONS:-build/atpg/detections.tsv}
shift_detections=${SHIFT_DETECTIONS:-build/faults/shift_detections.tsv}
patterns=${PATTERNS:-build/atpg/patterns.json}
seed=${SEED:-1}
jobs=${JOBS:-6}
bound=${BOUND:-}
work=${WORK:-build/injection}

fail() {
  echo "FAULT INJECTION FAIL: $*"
  exit 1
}

for file in "$netlist" "$stil" "$faults"; do
  [[ -f $file ]] || fail "no file at '$file'"
done
if [[ -z $case_file && ! -f $coverage && ! -f $detections ]]; then
  fail "no fault classes: neither $coverage nor $detections exists"
fi
start=$SECONDS

# Draw
# A case's routes hold a few faults each and are drawn whole, whatever the
# bound
draw=(--seed "$seed" --faults "$faults" --detections "$detections" --shift-detections "$shift_detections")
if [[ -n $case_file ]]; then
  work=$work/cases/$(basename "$case_file" .tsv)
  mkdir -p "$work"
  python3 atpg/fault_inject.py case "$case_file" --faults "$faults" --out "$work/coverage.tsv" || exit 1
  coverage=$work/coverage.tsv
  draw+=(--partial --no-named --undetectable 10 --information 0)
elif [[ -n $bound ]]; then
  draw+=(--bound "$bound")
fi
mkdir -p "$work"
python3 atpg/fault_inject.py draw --coverage "$coverage" --netlist "$netlist" "${draw[@]}" \
  --out "$work/sample.tsv" || exit 1

# The drawn faults behind the select, in a few netlists built once each.
# Every instrumented pin slows the simulation down, so the faults replayed
# on the whole program get a netlist of their own and the claims are spread
# over a few, each with whole replays (a pattern and its control).
mapfile -t builds < <(awk -F'\t' 'NR > 1 { print $NF }' "$work/sample.tsv" | sort -u)
mkdir -p "$work/builds"
for name in "${builds[@]}"; do
  python3 atpg/fault_inject.py instrument --sample "$work/sample.tsv" --netlist "$netlist" --build "$name" \
    --out "$work/builds/$name.v" || exit 1
done

# The replay script builds each netlist, two at a time, on the chain test
# alone, cut from the program so that the reader need not expand every
# pattern
python3 atpg/fault_inject.py cut "$stil" -o "$work/chain.stil" || exit 1
# A case is replayed on the chain test and the functional block alone, so
# that its whole program takes seconds
[[ -n $case_file ]] && stil=$work/chain.stil
build() {
  THREADS=3 PART=chain FAULT=0 scripts/pattern_replay.sh "$work/chain.stil" "$1" "$2" > "$2.log" 2>&1
}
targets=()
for name in "${builds[@]}"; do
  targets+=("$work/builds/$name.v $work/builds/$name")
done
[[ -z $case_file ]] && targets+=("$netlist $work/original")
for ((index = 0; index < ${#targets[@]}; index += 2)); do
  read -r first first_dir <<< "${targets[index]}"
  build "$first" "$first_dir" &
  pending=$!
  if ((index + 1 < ${#targets[@]})); then
    read -r second second_dir <<< "${targets[index + 1]}"
    build "$second" "$second_dir" || fail "$second does not build or replay its chain test (see $second_dir.log)"
  fi
  wait $pending || fail "$first does not build or replay its chain test (see $first_dir.log)"
done

# With the select at 0 the netlist of the whole-program runs must replay
# the program exactly as the routed one: the same verdict line, the same
# outputs at every strobe and the same flop values after every capture.
# The two replays run beside the fault runs. The claims' netlist is checked
# by the replay without a fault of every part it runs.
checked=$work/select0.checked
stamp=$(cat "$work/builds/long.v" "$netlist" "$stil" 2>/dev/null | sha256sum | cut -c1-16)
check=0
if [[ -z $case_file && $(cat "$checked" 2>/dev/null) != "$stamp" ]]; then
  check=1
  TIMEOUT=7200 RECORD=$work/original.record scripts/pattern_replay.sh "$stil" "$netlist" "$work/original" \
    > "$work/original.log" 2>&1 &
  original=$!
  TIMEOUT=7200 FAULT=0 RECORD=$work/select0.record scripts/pattern_replay.sh "$stil" "$work/builds/long.v" \
    "$work/builds/long" > "$work/select0.log" 2>&1 &
  select0=$!
fi

# Runs and report; RESUME=1 keeps the results of a stopped run
runs=(--sample "$work/sample.tsv" --stil "$stil" --work "$work" --jobs "$jobs" --builds "$work/builds")
((check)) && runs+=(--busy "$original,$select0")
if [[ -z $case_file ]]; then
  runs+=(--all-checked --patterns "$patterns")
else
  runs+=(--patterns "")
fi
[[ -n ${RESUME:-} ]] && runs+=(--resume)
python3 atpg/fault_inject.py run "${runs[@]}"
ran=$?

if ((check)); then
  wait $original
  original=$?
  wait $select0
  select0=$?
  tail -1 "$work/original.log"
  tail -1 "$work/select0.log"
  ((original == 0)) || fail "the routed netlist itself does not replay (see $work/original.log)"
  ((select0 == 0)) || fail "the instrumented netlist does not replay with no fault selected (see $work/select0.log)"
  if [[ $(tail -1 "$work/original.log") != "$(tail -1 "$work/select0.log")" ]]; then
    fail "the instrumented netlist replays otherwise than the routed one with no fault selected"
  fi
  cmp -s "$work/original.record" "$work/select0.record" \
    || fail "outputs or captured flop values differ between the routed and the instrumented netlist"
  echo "$stamp" > "$checked"
fi
if [[ -z $case_file ]]; then
  echo "no fault selected: the instrumented netlist replays as the routed one, $(wc -l < "$work/original.record") recorded lines equal"
fi
((ran == 0)) || exit 1
python3 atpg/fault_inject.py report --sample "$work/sample.tsv" --work "$work" --netlist "$netlist" \
  --patterns "$patterns" --faults "$faults"
status=$?
echo "fault injection took $((SECONDS - start)) s"
exit $status

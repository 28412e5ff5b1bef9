#!/usr/bin/env bash
# The pattern checks on bad copies of the tester program: the STIL lint, the
# reader and the netlist replay must each fail, for the expected reason
#   [NETLIST=.. ACCESS=.. CHAINS=..] tests/cases/patterns/refuse.sh [STIL]
set -uo pipefail
cd "$(dirname "$0")/../../.."
good=${1:-build/patterns/aucuba.stil}
netlist=${NETLIST:-build/flow/results/ihp-sg13g2/aucuba/base/6_final.v}
access=${ACCESS:-build/faults/access.json}
chains=${CHAINS:-build/views/scan_chains.csv}
out=$(dirname "$good")/refuse
replay=$(dirname "$good")/replay
if [[ ! -f $good ]]; then
  echo "no STIL program at $good"
  exit 1
fi
mkdir -p "$out"

# Cases that need scan patterns take, while the program has none, a random
# set whose expectations are the netlist's own responses
extra=()
if ! grep -q '"capture_' "$good"; then
  synthetic=tests/cases/patterns/synthetic.py
  python3 $synthetic random 8 "$out/random.json" --seed 3 --netlist "$netlist" --chains "$chains" \
    && python3 atpg/stil.py write "$out/random.json" --netlist "$netlist" --access "$access" \
       -o "$out/random.stil" > /dev/null \
    && RECORD=$out/record.txt scripts/pattern_replay.sh "$out/random.stil" "$netlist" "$replay" \
       > "$out/record.log" 2>&1 \
    && python3 $synthetic expect "$out/random.json" "$out/record.txt" "$replay/taps.txt" "$out/synthetic.json" \
    && python3 atpg/stil.py write "$out/synthetic.json" --netlist "$netlist" --access "$access" \
       -o "$out/synthetic.stil" > /dev/null \
    || { echo "no synthetic pattern set (log $out/record.log)"; exit 1; }
  extra=(--patterns-stil "$out/synthetic.stil")
fi

# Likewise a transition set, while the program has none
if ! grep -q '"leave_test_mode"' "$good"; then
  synthetic=tests/cases/patterns/synthetic.py
  python3 $synthetic transition 6 "$out/transition_random.json" --seed 3 --netlist "$netlist" --chains "$chains" \
    && python3 atpg/stil.py write "$out/transition_random.json" --chain-test-only --netlist "$netlist" \
       --access "$access" -o "$out/transition_random.stil" > /dev/null \
    && RECORD=$out/transition_record.txt scripts/pattern_replay.sh "$out/transition_random.stil" "$netlist" "$replay" \
       > "$out/transition_record.log" 2>&1 \
    && python3 $synthetic expect "$out/transition_random.json" "$out/transition_record.txt" "$replay/taps.txt" \
       "$out/transition_synthetic.json" \
    && python3 atpg/stil.py write "$out/transition_synthetic.json" --chain-test-only --netlist "$netlist" \
       --access "$access" -o "$out/transition_synthetic.stil" > /dev/null \
    || { echo "no synthetic transition set (log $out/transition_record.log)"; exit 1; }
  extra+=(--transition-stil "$out/transition_synthetic.stil")
fi

# The good inputs pass on the parts that the cases use. The synthetic set
# runs whole, because its expectations hold the macros' contents as the
# whole program leaves them.
python3 atpg/stil_read.py lint "$good" > "$out/good_lint.log" 2>&1 \
  || { echo "the good program fails its lint (log $out/good_lint.log)"; exit 1; }
good_part=chain,functional
grep -q '"leave_test_mode"' "$good" && good_part=chain,t0,functional
PART=$good_part scripts/pattern_replay.sh "$good" "$netlist" "$replay" > "$out/good.log" 2>&1 \
  || { echo "the good program fails its replay (log $out/good.log)"; exit 1; }
for synthetic in synthetic transition_synthetic; do
  if [[ -f $out/$synthetic.stil && " ${extra[*]} " == *" $out/$synthetic.stil "* ]]; then
    scripts/pattern_replay.sh "$out/$synthetic.stil" "$netlist" "$replay" > "$out/good_$synthetic.log" 2>&1 \
      || { echo "the $synthetic set fails its replay (log $out/good_$synthetic.log)"; exit 1; }
  fi
done
echo "good inputs: $(tail -1 "$out/good.log")"

# The writer's own refusals start from a small transition set
python3 tests/cases/patterns/synthetic.py transition 3 "$out/writer.json" --seed 4 --netlist "$netlist" \
  --chains "$chains" || exit 1
python3 tests/cases/patterns/make_cases.py "$good" "$out/cases" "${extra[@]}" --writer-set "$out/writer.json" || exit 1

# The readout pads driven in every functional vector, as with the enable
# stuck at 1
sed -E "s/\.c2p_en\([^)]*\)/.c2p_en(1'b1)/" "$netlist" > "$out/enable_forced.v"
printf '%s\t%s\t%s\t%s\t%s\t%s\n' readout_enable_forced replay "$good" "$out/enable_forced.v" functional \
  'MISCOMPARE cycle [0-9]+, f[0-9]+, pin (out_valid|out_sof|out_data\[[0-7]\]): expected Z, got [01]' \
  >> "$out/cases/cases.tsv"

passed=0
failed=0
while IFS=$'\t' read -r name kind stil case_netlist part expect; do
  log=$out/$name.log
  [[ $case_netlist == - ]] && case_netlist=""
  case $kind in
    lint)
      python3 atpg/stil_read.py lint "$stil" --limit 5 --part "${part/#-/all}" > "$log" 2>&1 ;;
    read)
      python3 atpg/stil_read.py stream "$stil" -o /dev/null > "$log" 2>&1 ;;
    write)
      python3 atpg/stil.py write "$stil" --chain-test-only --netlist "$netlist" --access "$access" \
        -o "$out/$name.stil" > "$log" 2>&1 ;;
    replay)
      work=$replay
      [[ -n $case_netlist ]] && work=$out/replay_$name
      PART=$part STOP=1 scripts/pattern_replay.sh "$stil" "${case_netlist:-$netlist}" "$work" > "$log" 2>&1 ;;
    *)
      echo "unknown kind $kind" > "$log"
      false ;;
  esac
  status=$?
  found=$(grep -m1 -oE -- "$expect" "$log")
  if ((status == 1)) && [[ -n $found ]]; then
    echo "REFUSED $name: $found"
    passed=$((passed + 1))
  else
    echo "NOT REFUSED $name (exit $status, log $log)"
    failed=$((failed + 1))
  fi
done < "$out/cases/cases.tsv"
echo "pattern checks on bad inputs: $passed passed, $failed failed"
((failed == 0 && passed > 0))

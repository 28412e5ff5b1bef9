#!/usr/bin/env bash
# Transition patterns at speed on a routed netlist with slow-corner SDF
#   NETLIST=.. SPEF=.. ACCESS=.. PATTERNS=.. LIBS=".." WORK=.. [THREADS=3] [MIN_FAILING=200] \
#   [BANKS_FAIL=0|1] [CUT_PERIOD=ps] scripts/timing_sim.sh sample|cut|banks|refuse
set -uo pipefail
cd "$(dirname "$0")/.."
step=${1:-}
for name in NETLIST SPEF ACCESS PATTERNS LIBS WORK; do
  if [[ -z ${!name:-} ]]; then
    echo "TIMING SIM FAIL: $name is not set"
    exit 1
  fi
done
for file in "$NETLIST" "$SPEF" "$ACCESS" "$PATTERNS" $LIBS; do
  if [[ ! -f $file ]]; then
    echo "TIMING SIM FAIL: no file at '$file'"
    exit 1
  fi
done
work=$WORK
export THREADS=${THREADS:-3}
mkdir -p "$work"

run_sim() {
  tools/timing_sim.sh "$NETLIST" "$ACCESS" "$@"
}

# SDF, kept while its inputs are unchanged
prepare() {
  local stamp
  stamp=$(cat "$NETLIST" "$SPEF" $LIBS constraints/func.sdc scripts/write_sdf.tcl tb/timing_sim/sdf_prepare.py \
    | sha256sum | cut -c1-16)
  if [[ -f $work/sim.sdf && $(cat "$work/sdf.stamp" 2>/dev/null) == "$stamp" ]]; then
    cat "$work/sdf.txt"
    return 0
  fi
  rm -f "$work/sdf.stamp"
  NETLIST=$NETLIST SPEF=$SPEF LIBS=$LIBS SDC=constraints/func.sdc SDF=$work/slow.sdf \
    sta -no_init -no_splash -exit scripts/write_sdf.tcl > "$work/write_sdf.log" 2>&1
  grep -E '^(WRITE SDF|nets without)' "$work/write_sdf.log"
  grep -q '^WRITE SDF DONE' "$work/write_sdf.log" || { echo "TIMING SIM FAIL: no SDF (log $work/write_sdf.log)"; return 1; }
  python3 tb/timing_sim/sdf_prepare.py --sdf "$work/slow.sdf" --netlist "$NETLIST" --liberty $LIBS \
    --out "$work/sim.sdf" --zero-macros "$work/zero.sdf" > "$work/sdf.txt" || { cat "$work/sdf.txt"; return 1; }
  cat "$work/sdf.txt"
  echo "$stamp" > "$work/sdf.stamp"
}

# Every pattern once at the tester's edges, in THREADS parts side by side,
# with the macro accesses of each burst, from which the sample takes its
# macro reads
survey() {
  local stamp part parts=$THREADS status failed=0 logs=()
  stamp=$(cat "$work/sdf.stamp" "$PATTERNS" tb/timing_sim/* tools/timing_sim.sh | sha256sum | cut -c1-16)
  if [[ -f $work/sample.txt && $(cat "$work/sample.stamp" 2>/dev/null) == "$stamp" ]]; then
    cat "$work/survey.txt"
    return 0
  fi
  rm -f "$work/sample.stamp"
  for ((part = 0; part < parts; part++)); do
    python3 tb/timing_sim/stimulus.py write --patterns "$PATTERNS" --access "$ACCESS" --select all \
      --chunk "$part/$parts" --out "$work/survey_$part.stim" > /dev/null || return 1
    THREADS=1 SURVEY=1 run_sim "$work/sim.sdf" "$work/survey_$part.stim" "$work/survey_$part" \
      > "$work/survey_$part.txt" &
  done
  for ((part = 0; part < parts; part++)); do
    wait -n
    status=$?
    ((status > 1)) && failed=$((failed + 1))
  done
  for ((part = 0; part < parts; part++)); do
    if ! grep -qE '^TIMING SIM (PASS|FAIL): [0-9]+ (patterns|miscompares)' "$work/survey_$part.txt"; then
      tail -3 "$work/survey_$part.txt"
      failed=$((failed + 1))
    fi
    logs+=("$work/survey_$part/sim.log")
  done
  ((failed == 0)) || { echo "TIMING SIM FAIL: the survey did not run"; return 1; }

  # One line for the whole set
  cat "$work"/survey_*/sim.log | awk '
    /^TIMING SIM PASS: / { patterns += $4; compared += $6 }
    /^TIMING SIM FAIL: [0-9]+ miscompares/ { errors += $4; failed += $7; patterns += $9; compared += $11 }
    END { printf "survey of every pattern at the tester'"'"'s edges: %d patterns, %d flop values compared, %d miscompares in %d patterns", patterns, compared, errors, failed }' \
    > "$work/survey.txt"
  echo ", $(cat "$work"/survey_*/violations.txt | wc -l) timing check violations" >> "$work/survey.txt"
  grep -h '^COLLISION' "$work"/survey_*/sim.log | awk '{ print $3 }' | sort -u | wc -l \
    | sed 's/$/ patterns with a two-port collision, by which a read takes the word of the faster clock pin/' \
    >> "$work/survey.txt"
  grep -h '^PATTERN .* MISCOMPARED' "$work"/survey_*/sim.log >> "$work/survey.txt"
  cat "$work/survey.txt"
  python3 tb/timing_sim/stimulus.py sample --patterns "$PATTERNS" --access "$ACCESS" --survey "${logs[@]}" \
    --out "$work/sample.txt" || return 1
  echo "$stamp" > "$work/sample.stamp"
}

# The cut core period in ps, from the timer, or CUT_PERIOD
cut_period() {
  local line
  if [[ -n ${CUT_PERIOD:-} ]]; then
    period=$CUT_PERIOD
    echo "core period given: $period ps"
    return 0
  fi
  local stamp
  stamp=$(cat "$work/sdf.stamp" scripts/cut_period.tcl | sha256sum | cut -c1-16)-${MIN_FAILING:-200}-${BANKS_FAIL:-0}
  if [[ $(cat "$work/cut_period.stamp" 2>/dev/null) != "$stamp" ]]; then
    rm -f "$work/cut_period.stamp"
    NETLIST=$NETLIST SPEF=$SPEF LIBS=$LIBS SDC=constraints/func.sdc MIN_FAILING=${MIN_FAILING:-200} \
      BANKS_FAIL=${BANKS_FAIL:-0} sta -no_init -no_splash -exit scripts/cut_period.tcl > "$work/cut_period.log" 2>&1
    grep -q '^CUT PERIOD: ' "$work/cut_period.log" && echo "$stamp" > "$work/cut_period.stamp"
  fi
  grep -E '^ *[0-9.]+ +[0-9]+ |^ *period|^CUT PERIOD' "$work/cut_period.log"
  line=$(grep '^CUT PERIOD: ' "$work/cut_period.log")
  [[ -n $line ]] || { echo "TIMING SIM FAIL: no cut period (log $work/cut_period.log)"; return 1; }
  period=$(awk '{ printf "%d", $3 * 1000 + 0.5 }' <<< "$line")
}

write_sample() {
  python3 tb/timing_sim/stimulus.py write --patterns "$PATTERNS" --access "$ACCESS" --sample "$work/sample.txt" \
    --out "$work/sample.stim"
}

case $step in
  # The sample at the tester's edges
  sample)
    prepare && survey && write_sample || exit 1
    run_sim "$work/sim.sdf" "$work/sample.stim" "$work/sample" || exit 1
    if ! grep -q ' 0 miscompares in 0 patterns, 0 timing check violations$' "$work/survey.txt"; then
      echo "TIMING SIM FAIL: the survey of every pattern does not pass"
      exit 1
    fi
    ;;

  # The sample at the cut period must miscompare
  cut)
    prepare && survey && write_sample && cut_period || exit 1
    REPORT=1000000 CORE_PERIOD=$period run_sim "$work/sim.sdf" "$work/sample.stim" "$work/cut_$period" \
      > "$work/cut_$period.txt"
    status=$?
    grep -v '^MISCOMPARE' "$work/cut_$period.txt"
    echo "miscompares by register:"
    sed -nE 's/^MISCOMPARE .* ([^ ]+): expected .*/\1/p' "$work/cut_$period/sim.log" \
      | sed -E 's/\[[0-9]+\].*//; s/\$.*//' | sort | uniq -c | sort -rn | head -20
    if ((status == 1)) && grep -q '^SDF ANNOTATION PASS' "$work/cut_$period.txt" \
        && grep -qE '^TIMING SIM FAIL: [0-9]+ miscompares' "$work/cut_$period.txt"; then
      echo "TIMING SIM CUT PASS: the sample miscompares at a core period of $period ps"
    else
      echo "TIMING SIM CUT FAIL: the sample does not miscompare at a core period of $period ps (exit $status)"
      exit 1
    fi
    ;;

  # One bank read with zero-delay banks and with the Liberty's delay. The
  # second must pass, and on the derivative (BANKS_FAIL=1, which also asks
  # the timer to fail every bank read at the cut) the first must fail at
  # the bank's read register, with the timing checks or with every flop
  # sampling at its clock pin.
  banks)
    prepare && survey || exit 1
    grep -E ' read [^ ]*\.u_evt[ab]\.u_ram at edge [0-9]+, again at edge ' "$work/sample.txt" > "$work/bank_reads.txt"
    if [[ ! -s $work/bank_reads.txt ]]; then
      echo "TIMING SIM BANKS FAIL: the sample holds no event bank read followed by another read"
      exit 1
    fi
    cut_period || exit 1
    bank_run() {
      local name=$1
      shift
      env REPORT=10000 "$@" tools/timing_sim.sh "$NETLIST" "$ACCESS" "$sdf" "$stimulus" "$work/bank_$name" \
        > "$work/bank_${index}_$name.txt"
      local status=$?
      local at_register
      at_register=$(grep -cE '^MISCOMPARE .* u_core\.u_pipe[01]\.u_evt[ab]\.u_ram\.dout\[' "$work/bank_$name/sim.log")
      printf '  %-24s exit %d, %s, %s, %d at bank read registers\n' "$name" "$status" \
        "$(grep -oE 'TIMING SIM (PASS|FAIL): [0-9]+ (patterns|miscompares)' "$work/bank_${index}_$name.txt")" \
        "$(grep -oE '^timing checks: [0-9]+ violations' "$work/bank_${index}_$name.txt")" "$at_register"
      return $((status == 1 && at_register > 0 ? 10 : status))
    }
    while read -r index kind reason; do
      wrapper=$(awk '{ print $2 }' <<< "$reason")
      stimulus=$work/bank_$index.stim
      python3 tb/timing_sim/stimulus.py write --patterns "$PATTERNS" --access "$ACCESS" --select "$index" \
        --out "$stimulus" > /dev/null || exit 1
      echo "pattern $index ($kind, $reason)"
      sdf=$work/zero.sdf
      bank_run zero_delay_checks MACROS=zero
      zero_checks=$?
      bank_run zero_delay_pin_sampling MACROS=zero CHECKS=off
      zero_pins=$?
      bank_run zero_delay_cut MACROS=zero CORE_PERIOD=$period
      sdf=$work/sim.sdf
      bank_run liberty_delay
      delay=$?
      bank_run liberty_delay_cut CORE_PERIOD=$period
      if ((zero_checks == 10 || zero_pins == 10)) && ((delay == 0)); then
        echo "TIMING SIM BANKS PASS: pattern $index reads $wrapper; zero-delay banks fail at the bank read registers, the Liberty's delay passes"
        exit 0
      fi
      ((${BANKS_FAIL:-0} == 0)) && break
    done < "$work/bank_reads.txt"
    # The chip's bank clocks land within 0.05 ns of their read registers,
    # so zero-delay banks fail only on the derivative
    if ((${BANKS_FAIL:-0} == 0)) && ((delay == 0)); then
      echo "TIMING SIM BANKS PASS: the Liberty's delay passes; zero-delay banks pass too on this level"
      exit 0
    fi
    echo "TIMING SIM BANKS FAIL: no event bank read of the sample fails with zero-delay banks and passes with their delay"
    exit 1
    ;;

  # Bad inputs, each refused for its own reason
  refuse)
    prepare && survey && write_sample || exit 1
    cases=$work/refuse
    mkdir -p "$cases"
    failed=0
    first=$(grep -vm1 '^#' "$work/sample.txt" | awk '{ print $1 }')
    python3 tb/timing_sim/stimulus.py write --patterns "$PATTERNS" --access "$ACCESS" --select "$first" \
      --out "$cases/one.stim" > /dev/null || exit 1
    refused() {
      local name=$1 expect=$2 log=$cases/$1.txt
      shift 2
      "$@" > "$log" 2>&1
      local status=$?
      if ((status == 1)) && grep -qE "$expect" "$log"; then
        echo "refused: $name: $(grep -m1 -E "$expect" "$log")"
      else
        echo "NOT REFUSED: $name (exit $status, expected '$expect', log $log)"
        failed=$((failed + 1))
      fi
    }

    python3 tests/cases/timing_sim/make_cases.py --sim-sdf "$work/sim.sdf" --slow-sdf "$work/slow.sdf" \
      --out "$cases" || exit 1
    refused misnamed_sdf '^SDF ANNOTATION FAIL: [0-9]+ entries of .* left unannotated' \
      run_sim "$cases/misnamed.sdf" "$cases/one.stim" "$cases/sim"
    refused pulse_width '^timing checks: [1-9][0-9]* violations' \
      run_sim "$cases/wide_pulse.sdf" "$cases/one.stim" "$cases/sim"
    refused cell_missing '\(sg13g2_nand2_1\) has arcs in the Liberty and no SDF entry' \
      python3 tb/timing_sim/sdf_prepare.py --sdf "$cases/cell_missing.sdf" --netlist "$NETLIST" --liberty $LIBS \
      --out "$cases/out.sdf"
    refused macro_delay 'outside the Liberty' \
      python3 tb/timing_sim/sdf_prepare.py --sdf "$cases/fast_macros.sdf" --netlist "$NETLIST" --liberty $LIBS \
      --out "$cases/out.sdf"

    # One known unload bit of the pattern flipped
    python3 tb/timing_sim/stimulus.py write --patterns "$PATTERNS" --access "$ACCESS" --select "$first" \
      --flip-unload --out "$cases/flipped.stim" > /dev/null
    refused flipped_unload '^TIMING SIM FAIL: 1 miscompares in 1 of 1 patterns' \
      run_sim "$work/sim.sdf" "$cases/flipped.stim" "$cases/sim"

    # The cut left at the tester's period, where nothing must fail
    refused cut_at_8333 '^TIMING SIM CUT FAIL: the sample does not miscompare' \
      env CUT_PERIOD=8333 scripts/timing_sim.sh cut

    # A search for the cut that ends before any endpoint fails
    refused cut_not_found '^CUT PERIOD FAIL: no core period down to 8' \
      env NETLIST="$NETLIST" SPEF="$SPEF" LIBS="$LIBS" SDC=constraints/func.sdc MIN_FAILING=200 SHORTEST=8.0 \
      sta -no_init -no_splash -exit scripts/cut_period.tcl

    if ((failed > 0)); then
      echo "TIMING SIM REFUSE FAIL: $failed bad inputs not refused"
      exit 1
    fi
    echo "TIMING SIM REFUSE PASS: every bad input refused"
    ;;

  *)
    echo "usage: scripts/timing_sim.sh sample|cut|banks|refuse"
    exit 1
    ;;
esac

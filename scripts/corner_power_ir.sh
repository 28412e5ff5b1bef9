#!/bin/bash
# Virus power and static IR at the three corners, and at 1.25 times the typical power
# Usage: [SRAM_MACROS="..."] scripts/corner_power_ir.sh RUN_FOLDER OUT_FOLDER
# Results already in OUT_FOLDER are kept, so remove it to analyse a new run.
set -euo pipefail

run=$(realpath "$1")
out=$(realpath -m "$2")
scripts=$(dirname "$(realpath "$0")")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macros=${SRAM_MACROS:-"RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist"}
export run out scripts

# corner, standard cells, pads, SRAM views (the kit has no -40 C SRAM view), supply
corners="slow_1p08V_125C:slow_1p08V_125C:slow_1p08V_3p0V_125C:slow_1p08V_125C:1.08
typ_1p20V_25C:typ_1p20V_25C:typ_1p2V_3p3V_25C:typ_1p20V_25C:1.2
fast_1p32V_m40C:fast_1p32V_m40C:fast_1p32V_3p6V_m40C:fast_1p32V_m55C:1.32"

power_job() {
  local folder=$1 corner=$2
  cd "$out/$folder"
  [ -s instances.tsv ] && grep -q '^Total' power.log && return 0
  LIBS="$(cat libs.txt)" RUN="$run" SPEF="$run/parasitics/$corner.spef" OUT="$out/$folder" \
    openroad -no_splash -no_init -threads 1 -exit "$scripts/corner_power.tcl" > power.log 2>&1
}

ir_job() {
  local folder=$1 net=$2 power=$3 scale=$4 volts=$5
  grep -qs 'SCRIPT FINISHED' "$out/$folder/$net.log" && return 0
  python3 "$scripts/ir_deck.py" "$run" "$net" "$out/$folder" --power "$power" --scale "$scale" --volts "$volts"
  cd "$out/$folder"
  openroad -no_splash -no_init -threads 1 -exit "$net.tcl" > "$net.log" 2>&1
  grep -q 'SCRIPT FINISHED' "$net.log"
}
export -f power_job ir_job

mkdir -p "$out"
jobs=$out/jobs.txt
: > "$jobs"

# Power at each corner, with the SRAM read arc made combinational as in the sign-off run
while IFS=: read -r corner cells pads views volts; do
  mkdir -p "$out/$corner"
  libs="$platform/sg13g2_stdcell_$cells.lib $platform/sg13g2_io_$pads.lib"
  for macro in $macros; do
    sed 's/timing_type *: *rising_edge *;/timing_type : combinational ;/' \
      "$sram/${macro}_$views.lib" > "$out/$corner/$macro.lib"
    libs="$libs $out/$corner/$macro.lib"
  done
  echo "$libs" > "$out/$corner/libs.txt"
  echo "power_job $corner $corner" >> "$jobs"
done <<< "$corners"

# Typical power again, with each default internal power group limited to the
# states that the cell's state-dependent groups leave out
mkdir -p "$out/typ_exclusive"
python3 "$scripts/exclusive_power_lib.py" "$platform/sg13g2_stdcell_typ_1p20V_25C.lib" \
  "$out/typ_exclusive/sg13g2_stdcell_typ_1p20V_25C.lib"
sed "s|^[^ ]*|$out/typ_exclusive/sg13g2_stdcell_typ_1p20V_25C.lib|" "$out/typ_1p20V_25C/libs.txt" > "$out/typ_exclusive/libs.txt"
echo "power_job typ_exclusive typ_1p20V_25C" >> "$jobs"

# The run's own typical power, scaled by 1.25
for net in VDD VSS; do
  echo "ir_job typ_x1.25 $net $run/power/instances.tsv 1.25 1.2" >> "$jobs"
done
xargs -P 2 -I{} bash -c '{}' < "$jobs"

# IR at the slow and fast corners, from their own power
: > "$jobs"
while IFS=: read -r corner cells pads views volts; do
  [ "$corner" = typ_1p20V_25C ] && continue
  for net in VDD VSS; do
    echo "ir_job $corner $net $out/$corner/instances.tsv 1 $volts" >> "$jobs"
  done
done <<< "$corners"
xargs -P 2 -I{} bash -c '{}' < "$jobs"

# Summary, with the run's own typical analysis first
{
  printf 'case\tnet\tpower_mw\tsupply_v\tworst_drop_mv\tpercent\n'
  for log in "$run"/ir/V*.log "$out"/*/V*.log; do
    folder=$(dirname "$log")
    net=$(basename "$log" .log)
    case=$(basename "$folder")
    [ "$folder" = "$run/ir" ] && case=typ_1p20V_25C
    volts=$(sed -n 's/^set ::so::volts "\(.*\)"$/\1/p' "$folder/$net.tcl")
    awk -v case="$case" -v net="$net" -v volts="$volts" '
      /^Total power/ {power = $4} /^Worstcase IR drop/ {drop = $4}
      END {printf "%s\t%s\t%.3f\t%s\t%.3f\t%.3f\n", case, net, power * 1e3, volts, drop * 1e3, 100 * drop / volts}' "$log"
  done
} > "$out/ir.tsv"

# Power of every instance, pads included, at each corner
{
  printf 'case\ttotal_mw\n'
  for table in "$run/power/instances.tsv" "$out"/*/instances.tsv; do
    case=$(basename "$(dirname "$table")")
    [ "$table" = "$run/power/instances.tsv" ] && case="typ_1p20V_25C (run)"
    awk -F '\t' -v case="$case" 'NR > 1 {total += $6} END {printf "%s\t%.3f\n", case, total * 1e3}' "$table"
  done
} > "$out/power.tsv"
cat "$out/power.tsv" "$out/ir.tsv"

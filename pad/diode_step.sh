#!/bin/bash
# The kit's antenna diode at the slow corner: its current steps at -3 n Vt
# (DC sweep), and a transient whose node settles at 0 V stops there.
set -u
work=${1:-build/pad_char/diode_step}
models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/ngspice/models
mkdir -p $work
echo "setcs sourcepath = ( \$sourcepath $models )" > $work/.spiceinit
cp tests/cases/pad_views/diode_dc.sp tests/cases/pad_views/diode_tran.sp $work/

cd $work
ngspice -b diode_dc.sp > diode_dc.log 2>&1 || { tail -5 diode_dc.log; exit 2; }
awk '$1 ~ /^[0-9]+$/ && NF == 4 {printf "DC  vd %8.3f V  id %11.3e A\n", $3, $4}' diode_dc.log \
  | awk '$3 >= -0.14 && $3 <= -0.06'

timeout 120 ngspice -b diode_tran.sp > diode_tran.log 2>&1
status=$?
grep -h "Timestep too small" diode_tran.log | sed 's/^.*doAnalyses: /TRAN /' | head -1
grep -q "Timestep too small" diode_tran.log && exit 0
echo "TRAN ended with status $status and no time-step failure"
exit 1

#!/bin/sh
# flat timing of elias_acs with every acs_pair instance, each corner and mode,
# from the netlists and parasitics of the levels' own signoff runs
cd "$(dirname "$0")/.."
top=${FLAT_TOP:-build/signoff/elias_acs}
pair=${FLAT_PAIR:-build/signoff/acs_pair}
out=${FLAT_OUT:-build/flat}
mkdir -p $out

status=0
for corner in slow fast; do
  extraction=$([ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C)
  for mode in func shift; do
    for file in $top/layout/final.v $pair/layout/final.v $top/parasitics/$extraction.spef $pair/parasitics/$extraction.spef; do
      if [ ! -s $file ]; then
        echo "FLAT TIMING FAIL $corner $mode: $file is missing"
        status=1
        continue 2
      fi
    done
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_TOP=$top FLAT_PAIR=$pair \
    FLAT_REPORT=$out/${corner}_$mode.txt \
      sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > $out/${corner}_$mode.log 2>&1
    grep -q "^FLAT TIMING PASS" $out/${corner}_$mode.txt 2>/dev/null || status=1
    grep -E "^FLAT TIMING" $out/${corner}_$mode.txt 2>/dev/null || { echo "FLAT TIMING FAIL $corner $mode: no verdict, see $out/${corner}_$mode.log"; status=1; }
  done
done
[ $status -eq 0 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"
exit $status

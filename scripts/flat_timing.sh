#!/bin/sh
# flat timing of elias_acs with every acs_pair instance, each corner and mode,
# from the netlists and parasitics of the levels' own signoff runs; FLAT_TOP,
# FLAT_PAIR and FLAT_OUT replace the runs and the report folder, and
# FLAT_GRADE=111 reads the constraints of that speed grade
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

# bus table, setup at the slow corner and hold at the fast one
awk '
  $1 == "bus" && (($2 == "slow" && $4 == "setup") || ($2 == "fast" && $4 == "hold")) {
    key = $5 " " $6
    if (!(key in seen)) {
      seen[key] = 1
      order[rows++] = key
    }
    slack[key, $3, $4] = $7 == "no" ? "none" : $7
  }
  END {
    print ""
    print "worst slack by bus (ns), setup at slow and hold at fast"
    printf "%-8s  %-7s  %11s  %11s  %11s  %11s\n", "instance", "bus", "func setup", "func hold", "shift setup", "shift hold"
    for (row = 0; row < rows; row++) {
      split(order[row], part, " ")
      line = sprintf("%-8s  %-7s", part[1], part[2])
      for (column = 0; column < 4; column++) {
        mode = column < 2 ? "func" : "shift"
        check = column % 2 ? "hold" : "setup"
        value = (order[row], mode, check) in slack ? slack[order[row], mode, check] : "missing"
        line = line sprintf("  %11s", value)
      }
      print line
    }
  }
' $out/slow_func.txt $out/fast_func.txt $out/slow_shift.txt $out/fast_shift.txt 2>/dev/null > $out/buses.txt
cat $out/buses.txt
if [ "$(grep -c '^u_pair' $out/buses.txt)" != 16 ] || grep -q -E 'none|missing' $out/buses.txt; then
  echo "FLAT TIMING FAIL: a bus has no timed path"
  status=1
fi

[ $status -eq 0 ] && echo "FLAT TIMING PASS" || echo "FLAT TIMING FAIL"
exit $status

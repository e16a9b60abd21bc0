#!/bin/bash
# the partition's timing model against flat timing, on the hand-off views
# MODEL_CHECK_VIEWS replaces build/handoff, MODEL_CHECK_OUT build/model_check,
# MODEL_CHECK_TOP names a sign-off run whose netlist and parasitics replace the
# top's views, and MODEL_CHECK_GRADE=111 reads the constraints of that speed grade
cd "$(dirname "$0")/.."
views=${MODEL_CHECK_VIEWS:-build/handoff}
out=${MODEL_CHECK_OUT:-build/model_check}
tolerance=0.030
mkdir -p $out
rm -f $out/*.txt
exec > >(tee $out/report.txt) 2>&1

# the top from a sign-off run beside the partition's hand-off views
if [ -n "${MODEL_CHECK_TOP:-}" ]; then
  rm -rf $out/views
  mkdir -p $out/views
  for file in $views/acs_pair*; do
    ln -s $(realpath $file) $out/views/
  done
  ln -s $(realpath -m $MODEL_CHECK_TOP/layout/final.v) $out/views/elias_acs.v
  for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
    ln -s $(realpath -m $MODEL_CHECK_TOP/parasitics/${corner#*:}.spef) $out/views/elias_acs_${corner%:*}.spef
  done
  views=$out/views
  echo "top netlist and parasitics from $MODEL_CHECK_TOP"
fi

status=0
for file in acs_pair.v elias_acs.v acs_pair_slow.lib acs_pair_fast.lib acs_pair_typ.lib \
  acs_pair_slow.spef acs_pair_fast.spef acs_pair_typ.spef elias_acs_slow.spef elias_acs_fast.spef; do
  if [ ! -s $views/$file ]; then
    echo "MODEL CHECK FAIL: $views/$file is missing"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

run() {
  CHECK_VIEW=$1 CHECK_CORNER=$2 CHECK_MODE=$3 CHECK_DIR=$views CHECK_REPORT=$out/$1_$2_$3.txt \
    CHECK_REFERENCES=$out/references_$2_$3.txt \
    sta -no_init -no_splash -threads 3 -exit flow/scripts/model_check.tcl > $out/$1_$2_$3.log 2>&1
  if [ ! -s $out/$1_$2_$3.txt ] || grep -q "^Error" $out/$1_$2_$3.log; then
    echo "MODEL CHECK FAIL: the $1 timing at $2 in $3 did not finish, see $out/$1_$2_$3.log"
    status=1
  fi
}

for mode in func shift; do
  for corner in slow typ fast; do
    run partition $corner $mode
  done
  for corner in slow fast; do
    run model $corner $mode
    run flat $corner $mode
  done
done
[ $status -eq 0 ] || exit 1

# the transitions that the top presents, against those the model was made with
echo "transitions at the partitions' pins (ns)"
BOUNDARY_VIEWS=$views BOUNDARY_OUT=$out/boundary scripts/boundary_slews.sh --check || status=1
echo

# partition's own figures against its budgets
echo "partition alone, worst slack by port group (ns)"
for file in $out/partition_*.txt; do
  name=${file##*/partition_}
  awk -v run=${name%.txt} -F'\t' '$2 != "clock" { printf "%-11s %-9s %-5s %8s  %s -> %s\n", run, $2, $3, $4, $5, $6 }' $file
done
echo
echo "partition alone, clock arrival at its registers (ns)"
for file in $out/partition_*.txt; do
  name=${file##*/partition_}
  awk -v run=${name%.txt} -F'\t' '$2 == "clock" { printf "%-11s %-14s %5d  %s to %s, mean %s, spread %s\n", run, $3, $4, $5, $6, $7, $8 }' $file
done
echo

# model against flat
table=$out/table.txt
printf "%-8s %-9s %-5s %-5s %-5s %8s %8s %8s\n" instance group mode corner check model flat difference > $table
for mode in func shift; do
  for corner in slow fast; do
    paste $out/model_${corner}_$mode.txt $out/flat_${corner}_$mode.txt | awk -F'\t' -v mode=$mode -v corner=$corner '
      $1 != $7 || $2 != $8 || $3 != $9 { print "mismatched rows: " $0; exit 2 }
      {
        model = $4
        flat = $10
        if (model == "open" && flat == "open") {
          printf "%-8s %-9s %-5s %-5s %-5s %8s %8s %8s\n", $1, $2, mode, corner, $3, "open", "open", "-"
        } else if (model == "none" || flat == "none" || model == "open" || flat == "open") {
          printf "%-8s %-9s %-5s %-5s %-5s %8s %8s %8s\n", $1, $2, mode, corner, $3, model, flat, "NO PATH"
        } else {
          printf "%-8s %-9s %-5s %-5s %-5s %8.3f %8.3f %8.3f\n", $1, $2, mode, corner, $3, model, flat, model - flat
        }
      }' >> $table || status=1
  done
done
cat $table

if grep -q "NO PATH\|mismatched" $table; then
  echo "MODEL CHECK FAIL: a port group has no path in one of the timings"
  status=1
fi
awk 'NR > 1 && $8 ~ /^-?[0-9.]+$/ {
    size = $8 < 0 ? -$8 : $8
    if (size > largest) { largest = size; row = $0 }
  }
  END { printf "\nlargest difference %.3f ns:\n%s\n", largest, row }' $table

# A positive difference is slack that the model shows and flat timing does
# not. Up to 30 ps of it is accepted; pessimism is not limited.
echo
if ! awk -v tolerance=$tolerance 'NR > 1 && $8 ~ /^-?[0-9.]+$/ && $8 > tolerance + 0.0005 {
    print "OPTIMISTIC " $0
    found = 1
  }
  END { exit found }' $table; then
  echo "MODEL CHECK FAIL: the model is optimistic by more than $tolerance ns"
  status=1
else
  awk 'NR > 1 && $8 ~ /^-?[0-9.]+$/ && (row == "" || $8 > most) { most = $8; row = $0 }
    END { printf "most optimistic row, within the tolerance of '$tolerance' ns:\n%s\n", row }' $table
fi

[ $status -eq 0 ] && echo "MODEL CHECK PASS" || echo "MODEL CHECK FAIL"
exit $status

#!/bin/bash
# sign-off of both levels from their routed layouts, then the project's own
# checks; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."

logs=build/signoff-logs
mkdir -p $logs
rm -f $logs/*.result

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" | tee $logs/$name.result
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 15 $log
    } | tee $logs/$name.result
  fi
}

# only SIGNOFF PASS signs a level off
verdict() {
  local out=$logs/$(basename $2).out
  signoff run $1 --out $2 -j ${SIGNOFF_CORES:-8} | tee $out
  grep -q "^SIGNOFF PASS" $out
}

# The top's LVS takes the partition as clean only once the partition's own
# sign-off has passed, so the partition goes first. The top's sign-off and
# the checks that read its outputs then run beside the checks that read the
# flow's results alone.
step signoff-acs_pair verdict signoff/acs_pair.toml build/signoff/acs_pair

(
  step signoff-elias_acs verdict signoff/elias_acs.toml build/signoff/elias_acs
  step mutant-compare scripts/mutant_compare.sh -j 4 -o build/mutant_compare build/signoff/elias_acs
  step flat-timing scripts/flat_timing.sh
) &
(
  step layout make check-layout
  step scan-pair scripts/scan_shift.sh pair
  step scan-top scripts/scan_shift.sh top
  step loop-latency scripts/loop_latency.sh
  step idle-power scripts/idle_power.sh
  step reset-x tb/xcheck.sh
  step handoff make handoff
  step model-check scripts/model_check.sh
) &
wait

verdicts=$(for result in $logs/*.result; do head -n 1 $result; done)
passed=$(echo "$verdicts" | grep -c "^pass ")
failed=$(echo "$verdicts" | grep -c "^FAIL ")
failures=$(echo "$verdicts" | awk '$1 == "FAIL" { printf " %s", $2 }')
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 12 ]

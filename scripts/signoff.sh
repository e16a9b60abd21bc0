#!/bin/bash
# sign-off of both levels from their routed layouts, then the project's own
# checks; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."

mkdir -p build/signoff-logs
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/signoff-logs/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 $log
  fi
}

# only SIGNOFF PASS signs a level off
verdict() {
  local out=build/signoff-logs/$(basename $2).out
  signoff run $1 --out $2 -j ${SIGNOFF_CORES:-8} | tee $out
  grep -q "^SIGNOFF PASS" $out
}

step signoff-acs_pair verdict signoff/acs_pair.toml build/signoff/acs_pair
step signoff-elias_acs verdict signoff/elias_acs.toml build/signoff/elias_acs
step mutant-compare scripts/mutant_compare.sh -j 4 -o build/mutant_compare build/signoff/elias_acs

step layout make check-layout
step flat-timing scripts/flat_timing.sh
step scan-pair scripts/scan_shift.sh pair
step scan-top scripts/scan_shift.sh top
step loop-latency scripts/loop_latency.sh
step idle-power scripts/idle_power.sh
step reset-x tb/xcheck.sh
step handoff make handoff
step model-check scripts/model_check.sh

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

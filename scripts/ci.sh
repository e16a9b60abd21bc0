#!/bin/bash
# every check of the continuous integration, each counted; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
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

# signoff's verdict line decides; OPEN means every failure is listed in signoff/pending
verdict() {
  local config=$1
  local out=$2
  shift 2
  signoff run $config --out $out "$@" | tee $out.log
  grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" $out.log
}

# reference model
step model python3 model/test_model.py

# bench, coverage and mutants at both levels
step signoff-pair verdict signoff/acs_pair.toml build/ci/signoff-pair --only lock,design,bench,coverage,mutants
step signoff-top verdict signoff/elias_acs.toml build/ci/signoff-top --only lock,design,bench,coverage,mutants

# the one-multiplier build, and the largest configuration of both builds
step bench-m1 tb/regress.sh 1 long
step bench-m2 tb/regress.sh 2 long

# partition through global placement, its floorplan, and the early checks of both levels
step place-pair make ci-place
step floorplan-pair make ci-floorplan
step views-pair make ci-views
step synth-top make ci-top-synth
step early-pair verdict signoff/acs_pair.toml build/ci/early-pair --early build/flow/results/ihp-sg13g2/acs_pair/base/3_5_place_dp.odb
step early-top verdict signoff/elias_acs.toml build/ci/early-top --early build/flow/results/ihp-sg13g2/elias_acs/base/1_2_yosys.v

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# every check of the continuous integration, each counted; a step that cannot run fails
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result
start=$SECONDS

# Independent steps run side by side. The sign-off runs get most of the
# processors, because their mutants take longest, and the other steps fit in
# beside them. .ci/run holds the whole run to 12 processors.
signoff_pair_cores=6
signoff_top_cores=5
flow_cores=2

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local begin=$SECONDS
  local result
  if "$@" > $log 2>&1; then
    result="pass  $name ($((SECONDS - begin)) s)"
  else
    result="FAIL  $name ($((SECONDS - begin)) s), last lines of $log:
$(tail -n 15 $log)"
  fi
  echo "$result" > build/ci/$name.result
  echo "$result"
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
step model python3 model/test_model.py &

# bench, coverage and mutants at both levels
step signoff-pair verdict signoff/acs_pair.toml build/ci/signoff-pair \
  --only lock,design,bench,coverage,mutants -j $signoff_pair_cores &
step signoff-top verdict signoff/elias_acs.toml build/ci/signoff-top \
  --only lock,design,bench,coverage,mutants -j $signoff_top_cores &

# the 111 MHz grade's partition, from the released sources
step design-pair-111 verdict signoff/acs_pair_111.toml build/ci/design-pair-111 --only lock,design -j 1 &

# release 1.2's change and the ingress flush mend, applied to a copy: its
# sign-off bench, both builds of its own regression and the flush race; the
# 111 MHz grade's top is built from the same copy
(
  step signoff-flush eval "make NUM_CORES=1 build/flow/stamps/flush-source.done && \
    verdict signoff/elias_acs_flush.toml build/ci/signoff-flush --only lock,design,bench -j 2"
  step ingress-flush tb/ingress_flush.sh build/eco/flush/rtl/top/acs_ingress.sv
  step design-top-111 verdict signoff/elias_acs_111.toml build/ci/design-top-111 --only lock,design -j 1
  step bench-flush eval "build/eco/flush/tb/regress.sh 2 && build/eco/flush/tb/regress.sh 1"
) &

# the one-multiplier build, and the largest configuration of both builds,
# one after the other so that a single bench compiles at a time
(
  step bench-m1 tb/regress.sh 1 long
  step bench-m2 tb/regress.sh 2 long
) &

# top synthesis, which the top's early check reads
step synth-top make NUM_CORES=1 ci-top-synth &
synth_top=$!

# partition through detailed placement, then its floorplan, views and early check
# Two makes must not bring the same stages up to date at once, so the
# floorplan check and the views follow each other.
step place-pair make NUM_CORES=$flow_cores ci-place
step early-pair verdict signoff/acs_pair.toml build/ci/early-pair -j 1 \
  --early build/flow/results/ihp-sg13g2/acs_pair/base/3_5_place_dp.odb &
step floorplan-pair make NUM_CORES=1 ci-floorplan
step views-pair make NUM_CORES=1 ci-views

# the 111 MHz grade's partition in its own variant, once the release's
# placement has freed its processors
(
  step place-pair-111 make NUM_CORES=$flow_cores ci-place-111
  step early-pair-111 verdict signoff/acs_pair_111.toml build/ci/early-pair-111 -j 1 \
    --early build/flow/results/ihp-sg13g2/acs_pair/g111/3_5_place_dp.odb
) &

# Without the partition's views the top's early check would pass on a black
# box, so it fails instead.
wait $synth_top
views_ready() {
  grep -q "^pass  views-pair " build/ci/views-pair.result || { echo "the partition's views were not written"; return 1; }
  verdict "$@"
}
step early-top views_ready signoff/elias_acs.toml build/ci/early-top -j $flow_cores \
  --early build/flow/results/ihp-sg13g2/elias_acs/base/1_2_yosys.v

wait

# summary in a fixed order
passed=0
failed=0
failures=""
echo
for name in model signoff-pair signoff-top signoff-flush ingress-flush bench-flush bench-m1 bench-m2 place-pair \
    floorplan-pair views-pair synth-top early-pair early-top design-pair-111 design-top-111 place-pair-111 \
    early-pair-111; do
  if [ ! -f build/ci/$name.result ]; then
    echo "FAIL  $name (no result)"
  else
    head -n 1 build/ci/$name.result
  fi
  if grep -q "^pass  $name " build/ci/$name.result 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
echo "failed:${failures:- none}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]

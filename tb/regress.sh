#!/bin/sh
# the signed-off runs of the bench in one build, plus the long largest-configuration runs
# usage: [TB_BUILD=folder] tb/regress.sh 2|1 [long]
set -u
cd "$(dirname "$0")/.."

mults=${1:-2}
long=${2:-}
folder=${TB_BUILD:-build/tb}
if [ "$mults" = 1 ]; then
  export TB_OBJ=$folder/obj_m1
  export TB_DEFINES=+define+ACS_LANE_MULTS=1
else
  export TB_OBJ=$folder/obj_m2
  export TB_DEFINES=
fi
mkdir -p $TB_OBJ
tb/run.sh build || { echo "bench build failed"; echo "0 passed, 1 failed"; exit 1; }

runs="collide:1 config_mid:2 framing:3 workload:4 sweep_k:5 reset_cap:6 reset_core:7 reset_both:8 msg_reset:9 dup_queue:10 abandon:11 column_wait:12"
[ -n "$long" ] && runs="$runs largest:1"
passed=0
failed=0
for run in $runs; do
  name=${run%%:*}
  seed=${run##*:}
  log=$TB_OBJ/$name.log
  if timeout 300 tb/run.sh $name +seed=$seed +mults=$mults > $log 2>&1 && grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log; then
    passed=$((passed + 1))
    echo "pass  $name (LANE_MULTS $mults)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (LANE_MULTS $mults), see $log"
    tail -n 5 $log
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

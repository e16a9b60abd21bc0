#!/bin/sh
# both benches' signed-off runs with the clock-gate monitors bound in, and the monitors' own checks
# usage: [TB_BUILD=folder] tb/regress.sh 2|1 [long]
set -u
cd "$(dirname "$0")/.."

mults=${1:-2}
long=${2:-}
folder=${TB_BUILD:-build/tb}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
monitors="tb/gate_rule_check.sv tb/top_gate_monitor.sv tb/pair_gate_monitor.sv"
if [ "$mults" = 1 ]; then
  defines=+define+ACS_LANE_MULTS=1
else
  defines=
fi

passed=0
failed=0

# NAME EXPECTED COMMAND...: an empty EXPECTED asks for BENCH PASS, otherwise the log must hold it
check() {
  name=$1
  expected=$2
  shift 2
  log=$folder/logs_m$mults/$name.log
  timeout 300 "$@" > $log 2>&1
  if [ -z "$expected" ]; then
    grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL\|%Error" $log
  else
    grep -q "$expected" $log
  fi
  if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name (LANE_MULTS $mults)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (LANE_MULTS $mults), see $log"
    tail -n 5 $log
  fi
}

mkdir -p $folder/logs_m$mults

# top bench
export TB_OBJ=$folder/obj_m$mults
export TB_DEFINES=$defines
export RTL_FILES="-f rtl/files.f $monitors"
mkdir -p $TB_OBJ
tb/run.sh build || { echo "top bench build failed"; echo "0 passed, 1 failed"; exit 1; }

# partition bench
pair_obj=$folder/pair_m$mults
mkdir -p $pair_obj
verilator --binary --timing -j 4 -Wno-fatal \
  --top-module acs_pair_tb --timescale 1ns/1ps -Mdir $pair_obj -o acs_pair_tb \
  +define+FUNCTIONAL $defines \
  -f rtl/files.f $monitors \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  tb/acs_pair_tb.sv > $pair_obj/build.log 2>&1 \
  || { tail -40 $pair_obj/build.log; echo "partition bench build failed"; echo "0 passed, 1 failed"; exit 1; }
pair_bench=$pair_obj/acs_pair_tb

runs="collide:1 config_mid:2 framing:3 workload:4 sweep_k:5 reset_cap:6 reset_core:7 reset_both:8 msg_reset:9 dup_queue:10 abandon:11 column_wait:12"
for run in $runs; do
  name=${run%%:*}
  seed=${run##*:}
  check $name "" tb/run.sh $name +seed=$seed +mults=$mults
done

# scan_mode holds the root gates open, so a register that changes while its enable is low shows
for run in $runs; do
  name=${run%%:*}
  seed=${run##*:}
  check ${name}_open "" tb/run.sh $name +seed=$seed +mults=$mults +gates_open
done

pair_runs="sweeps:0:1 sweeps:1:2 sweeps:2:3 sweeps:3:4 saturate:1:5 reset:0:6 reset:2:7 scan:3:8"
for run in $pair_runs; do
  name=${run%%:*}
  rest=${run#*:}
  pair=${rest%%:*}
  seed=${rest##*:}
  check pair_${name}_$pair "" $pair_bench +test=$name +pair=$pair +seed=$seed +period_ns=10
done

# each monitor must fail once on a forced enable
for gate in always dispatch covar record queue launch engine free lane; do
  check fault_$gate "GATE FAIL u_${gate}_gate: request valid" \
    tb/run.sh collide +seed=1 +mults=$mults +gate_fault=$gate
done
for gate in dispatch covar queue launch engine lane; do
  check fault_busy_$gate "GATE FAIL u_${gate}_gate: outputs changed" \
    tb/run.sh collide +seed=1 +mults=$mults +gates_open +gate_fault=$gate +fault_on_busy
done

# the one-multiplier lane must flag an error in a beam cycle
if [ "$mults" = 1 ]; then
  check pair_beam_error "error_in_beam_cycle" $pair_bench +test=beam_error +pair=1 +seed=9 +period_ns=10
fi

if [ -n "$long" ]; then
  check largest "" tb/run.sh largest +seed=1 +mults=$mults
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# usage: scripts/idle_power.sh [limit_percent]
# netlists, parasitics and windows can be replaced with PAIR_NETLIST, TOP_NETLIST,
# PAIR_SPEF, TOP_SPEF (empty for none), PAIR_LIB, LOAD_WINDOW and IDLE_WINDOW ("start end" in ns),
# the testbench folder tb with POWER_BENCH and its cases with POWER_CASES, the core period
# of 10 ns with POWER_PERIOD_NS, and POWER_GRADE=111 reads the constraints of that speed grade
cd "$(dirname "$0")/.."

fail() {
  echo "$*"
  echo "IDLE POWER FAIL"
  exit 1
}

limit=${1:-15}
case $limit in
  ''|*[!0-9.]*) fail "limit '$limit' is not a percentage" ;;
esac
period=${POWER_PERIOD_NS-10}
case $period in
  ''|*[!0-9.]*) fail "core period '$period' is not a figure in ns" ;;
esac

results=build/flow/results/ihp-sg13g2
pair_netlist=${PAIR_NETLIST:-$results/acs_pair/base/6_final.v}
top_netlist=${TOP_NETLIST:-$results/elias_acs/eco/6_final.v}
pair_spef=${PAIR_SPEF-$results/acs_pair/base/6_final.spef}
top_spef=${TOP_SPEF-$results/elias_acs/eco/6_final.spef}
pair_lib=${PAIR_LIB-build/flow/views/acs_pair_typ.lib}
bench=${POWER_BENCH:-tb}
cases=${POWER_CASES:-}
work=${POWER_DIR:-build/power/run}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# tools and inputs
for tool in yosys verilator sta; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$pair_netlist" "$top_netlist" "$stdcell_lib" "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  $bench/elias_acs_tb.sv $bench/power_dump.sv $bench/models/sg13g2_slgcp_1.v; do
  [ -f "$file" ] || fail "$file not found"
done
[ -z "$cases" ] || [ -d "$cases/workload" ] || fail "$cases/workload not found"
# parasitics are used once the routed level has them
for spef in pair_spef top_spef; do
  eval "file=\$$spef"
  if [ -n "$file" ] && [ ! -f "$file" ]; then
    echo "$file not found, that level has no parasitics"
    eval "$spef="
  fi
done
[ -z "$pair_lib" ] || [ -f "$pair_lib" ] || pair_lib=
mkdir -p $work
start_time=$(date +%s)

# generated sources keep their date unless they change, so the bench is not rebuilt
update() {
  cmp -s $1.new $1 && rm $1.new || mv $1.new $1
}

# cell models from the typical Liberty
# read_liberty leaves out the clock gates, whose model comes from the testbench
yosys -q -p "read_liberty -ignore_miss_func $stdcell_lib; write_verilog -noattr $work/cells.v.new" \
  > $work/cells.log 2>&1 || fail "cell models: see $work/cells.log"
update $work/cells.v

# Tracing is switched off in the testbench file, because tracing its signals
# stops Verilator with an internal error in the forked tasks. The top netlist
# is renamed and placed under the stand-in of tb/power_dump.sv, and kept as a
# scope of its own, so that its nets are still traced.
cat > $work/bench.vlt.new << EOF
\`verilator_config
tracing_off -file "$bench/elias_acs_tb.sv"
no_inline -module "elias_acs_netlist"
EOF
update $work/bench.vlt
sed -E 's/^module elias_acs([ (])/module elias_acs_netlist\1/' $top_netlist > $work/elias_acs_netlist.v.new
[ "$(grep -c '^module elias_acs_netlist' $work/elias_acs_netlist.v.new)" = 1 ] \
  || fail "$top_netlist: no module elias_acs"
update $work/elias_acs_netlist.v

# gate-level bench
sources="$work/bench.vlt $work/cells.v $bench/models/sg13g2_slgcp_1.v \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $pair_netlist $work/elias_acs_netlist.v \
  $bench/elias_acs_tb.sv $bench/power_dump.sv"
binary=$work/sim/elias_acs_power
record="$sources${cases:+ +cases=$cases}"
# another core period is part of the record, so that the workload and the
# windows are simulated again
[ $period = 10 ] || record="$record +period_ns=$period"
stale=yes
if [ -x $binary ] && [ "$(cat $work/sim/sources 2>/dev/null)" = "$record" ]; then
  stale=$(find $sources -newer $binary | head -1)
fi
if [ -n "$stale" ]; then
  rm -rf $work/sim $work/window_* $work/workload.log.done
  verilator --binary --timing -j 4 -Wno-fatal --trace-saif --trace-underscore \
    --top-module elias_acs_tb --timescale 1ns/1ps -Mdir $work/sim -o elias_acs_power \
    +define+FUNCTIONAL $sources > $work/build.log 2>&1 || fail "gate-level build: see $work/build.log"
  echo "$record" > $work/sim/sources
fi
build_time=$(date +%s)
echo "gate-level bench built in $((build_time - start_time)) s"

# whole workload, which gives the windows
plusargs="+test=workload +seed=4 +period_ns=$period${cases:+ +cases=$cases}"
if [ ! -f $work/workload.log.done ]; then
  $binary $plusargs > $work/workload.log 2>&1
  grep -q "^BENCH PASS" $work/workload.log || fail "workload on the netlists: no BENCH PASS in $work/workload.log"
  touch $work/workload.log.done
fi
figure() {
  sed -n "s/^FIGURE $1 \([0-9][0-9]*\)$/\1/p" $work/workload.log
}
load_window=${LOAD_WINDOW:-$(figure load_start_ns) $(figure load_end_ns)}
idle_window=${IDLE_WINDOW:-$(figure idle_start_ns) $(figure idle_end_ns)}
for window in "$load_window" "$idle_window"; do
  set -- $window
  [ $# -eq 2 ] || fail "window '$window' is not a start and an end in ns"
done
echo "load window $load_window ns, idle window $idle_window ns"
workload_time=$(date +%s)

# activity of each window, in parallel
saif_of() {
  set -- $1
  echo $work/window_$1_$2.saif
}
run_window() {
  set -- $1
  saif=$work/window_$1_$2.saif
  [ -f $saif.done ] && return 0
  $binary $plusargs +power_saif=$saif +power_start_ns=$1 +power_end_ns=$2 > $saif.log 2>&1
  if grep -q "^POWER WINDOW end" $saif.log && ! grep -q "BENCH FAIL" $saif.log; then
    touch $saif.done
  fi
}
run_window "$load_window" &
load_job=$!
run_window "$idle_window"
wait $load_job
for window in "$load_window" "$idle_window"; do
  saif=$(saif_of "$window")
  [ -f $saif.done ] || fail "window $window did not finish: see $saif.log"
done
window_time=$(date +%s)
echo "window activity in $((window_time - workload_time)) s after $((workload_time - build_time)) s for the workload"

# power of each level
analyse() {
  POWER_LEVEL=$1 POWER_NETLIST=$2 POWER_SPEF=$3 POWER_SCOPES=$4 POWER_PAIR_LIB=$pair_lib \
  POWER_LOAD_SAIF=$(saif_of "$load_window") POWER_IDLE_SAIF=$(saif_of "$idle_window") \
  POWER_LOAD_NS="$load_window" POWER_IDLE_NS="$idle_window" POWER_LIMIT=$limit POWER_DIR=$work \
    sta -no_init -no_splash -exit scripts/idle_power.tcl > $work/$1.log 2>&1
  echo $? > $work/$1.status
  grep -v -e "^Annotated" -e "^Warning" $work/$1.log
}
echo "activity from the gate-level simulation of $pair_netlist and $top_netlist"
scope=elias_acs_tb/dut/u_netlist
analyse acs_pair $pair_netlist "$pair_spef" "$scope/u_pair0 $scope/u_pair1 $scope/u_pair2 $scope/u_pair3"
analyse elias_acs $top_netlist "$top_spef" $scope
echo "power analysed in $(($(date +%s) - window_time)) s"

# verdict
verdict=PASS
for level in acs_pair elias_acs; do
  line=$(grep "^LEVEL $level " $work/$level.log)
  [ -n "$line" ] || fail "$level: no result, see $work/$level.log"
  echo "$line"
  case $line in
    *" PASS") ;;
    *) verdict=FAIL ;;
  esac
  [ "$(cat $work/$level.status)" = 0 ] || verdict=FAIL
done
echo "IDLE POWER $verdict"
[ $verdict = PASS ]

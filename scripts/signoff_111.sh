#!/bin/bash
# sign-off of both levels of the 111 MHz grade, then the project's own checks
# on its final netlists and databases; every step runs, and any failure fails
# the whole
set -u
cd "$(dirname "$0")/.."

logs=build/signoff-111-logs
source scripts/steps.sh

# SIGNOFF_RECORD=1 writes the runs' figures into runs/signoff.csv, as the
# first run of a configuration must
run_signoff() {
  local out=$logs/$(basename $2).out
  signoff run $1 --out $2 -j ${SIGNOFF_CORES:-8} ${SIGNOFF_RECORD:+--record} | tee $out
}

# only SIGNOFF PASS signs the partition off
verdict() {
  run_signoff "$@"
  grep -q "^SIGNOFF PASS" $logs/$(basename $2).out
}

# The top also passes on SIGNOFF OPEN when all that is open is mutants under
# a pending reason that starts with 'tool:', the command's own limit that
# scripts/mutant_compare.sh stands in for.
top_verdict() {
  run_signoff "$@"
  grep -q "^SIGNOFF PASS" $logs/$(basename $2).out && return 0
  grep -q "^SIGNOFF OPEN" $logs/$(basename $2).out || return 1
  python3 - $2/report.json <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
if report["verdict"] != "OPEN" or report["not_run"]:
    sys.exit(f"{sys.argv[1]}: verdict {report['verdict']}, not run {report['not_run']}")
faults = 0
for check, result in report["checks"].items():
    if result["status"] in ("pass", "n/a"):
        continue
    failing = [item for item in result["items"] if item["status"] not in ("pass", "n/a")]
    if result["status"] != "open" or not failing:
        print(f"{check}: {result['status']} with {len(failing)} failing items")
        faults += 1
    for item in failing:
        reason = item.get("pending", "")
        print(f"{check}:{item['name']}: {item['status']}, pending '{reason[:60]}'")
        if check != "mutants" or not reason.startswith("tool:"):
            faults += 1
sys.exit(1 if faults else 0)
EOF
}

# Survivors are compared with the unmutated design; with none, the mutants
# check itself must have passed.
compare_survivors() {
  local run=$1
  shift
  [ -f $run/mutants/mutants.csv ] || { echo "$run/mutants/mutants.csv not found"; return 1; }
  if awk -F, 'NR > 1 && $3 == "survived" { found = 1 } END { exit !found }' $run/mutants/mutants.csv; then
    scripts/mutant_compare.sh "$@" $run
  else
    echo "no survivor in $run/mutants/mutants.csv"
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["mutants"]["status"] != "pass")' \
      $run/report.json
  fi
}

# inputs that a check would otherwise do without
present() {
  while [ "$1" != -- ]; do
    [ -s "$1" ] || { echo "$1 is missing"; return 1; }
    shift
  done
  shift
  "$@"
}

# four-state check of the final netlists with cell models from Liberty
netlist_xcheck() {
  local work=build/xcheck-111
  mkdir -p $work
  yosys -q -l $work/cells.log \
    -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
    > /dev/null || { echo "no cell models, see $work/cells.log"; return 1; }
  present $pair_results/6_final.v $top_results/6_final.v -- \
    env RTL_FILES="$work/cells.v $pair_results/6_final.v $top_results/6_final.v" XCHECK_BENCH=$patched/tb \
    XCHECK_DIR=$work tb/xcheck.sh
}

results=build/flow/results/ihp-sg13g2
pair_results=$results/acs_pair/g111
top_results=$results/elias_acs/g111_eco
views=build/flow/views-111
patched=build/eco/flush
pair_signoff=build/signoff/acs_pair_111
top_signoff=build/signoff/elias_acs_111

# the bench runs at the grade's core period
period=$(awk '$1 == "create_clock" && $3 == "core_clk" { print $5 }' constraints/elias_acs_111_func.sdc)

# The top's LVS takes the partition as clean only once the partition's own
# sign-off has passed, so the partition goes first.
step signoff-acs_pair_111 verdict signoff/acs_pair_111.toml $pair_signoff

(
  step signoff-elias_acs_111 top_verdict signoff/elias_acs_111.toml $top_signoff
  step mutant-compare compare_survivors $top_signoff -j 4 -d designs/elias_acs_111.json -o build/mutant_compare_111
  step flat-timing env FLAT_TOP=$top_signoff FLAT_PAIR=$pair_signoff FLAT_OUT=build/flat-111 FLAT_GRADE=111 \
    scripts/flat_timing.sh
) &

(
  step layout make check-layout-111
  step scan-pair env SCAN_PAIR_NETLIST=$pair_results/6_final.v SCAN_DIR=build/scan-111/pair scripts/scan_shift.sh pair
  step scan-top env SCAN_PAIR_NETLIST=$pair_results/6_final.v SCAN_TOP_NETLIST=$top_results/6_final.v \
    SCAN_BENCH=$patched/tb SCAN_DIR=build/scan-111/top scripts/scan_shift.sh top
  step loop-latency env LOOP_PAIR_NETLIST=$pair_results/6_final.v LOOP_TOP_NETLIST=$top_results/6_final.v \
    LOOP_RTL_LIST=$patched/files.f LOOP_BENCH=$patched/tb LOOP_CASES=$patched/tests/cases \
    LOOP_PERIOD_NS=$period LOOP_DIR=build/loop-111 scripts/loop_latency.sh
  step idle-power present $pair_results/6_final.spef $top_results/6_final.spef $views/acs_pair_typ.lib -- \
    env PAIR_NETLIST=$pair_results/6_final.v TOP_NETLIST=$top_results/6_final.v \
    PAIR_SPEF=$pair_results/6_final.spef TOP_SPEF=$top_results/6_final.spef PAIR_LIB=$views/acs_pair_typ.lib \
    POWER_BENCH=$patched/tb POWER_CASES=$patched/tests/cases POWER_PERIOD_NS=$period POWER_GRADE=111 \
    POWER_DIR=build/power-111/run scripts/idle_power.sh
  step reset-x netlist_xcheck
  step handoff make handoff-111
) &
wait

# the partition's views come from the hand-off, the top's from its sign-off
step model-check env MODEL_CHECK_VIEWS=build/handoff-111 MODEL_CHECK_TOP=$top_signoff \
  MODEL_CHECK_OUT=build/model_check-111 MODEL_CHECK_GRADE=111 BOUNDARY_FILE=flow/acs_pair_111/boundary.tcl \
  scripts/model_check.sh

summary 12

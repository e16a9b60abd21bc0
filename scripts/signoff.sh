#!/bin/bash
# sign-off of the partition and of the delivered top, then the project's own
# checks on that top; every step runs, and any failure fails the whole
set -u
cd "$(dirname "$0")/.."

logs=build/signoff-logs
source scripts/steps.sh

# only SIGNOFF PASS signs a level off; SIGNOFF_RECORD=1 writes the runs'
# figures into runs/signoff.csv, as the first run of a configuration must
verdict() {
  local out=$logs/$(basename $2).out
  signoff run $1 --out $2 -j ${SIGNOFF_CORES:-8} ${SIGNOFF_RECORD:+--record} | tee $out
  grep -q "^SIGNOFF PASS" $out
}

# The top's LVS takes the partition as clean only once the partition's own
# sign-off has passed, so the partition goes first. The delivered top's
# sign-off and the checks that read its outputs then run beside the checks
# that read the flow's results alone. Release 1.1's top and release 1.2's
# ECO are the starts of the ECOs and are not signed off again here.
step signoff-acs_pair verdict signoff/acs_pair.toml build/signoff/acs_pair

# The ECOs' top is simulated with the patched copy's RTL, testbench and
# cases, because the frozen testbench expects zero in the new field of the
# status header.
top_signoff=build/signoff/elias_acs_flush
(
  step signoff-elias_acs_flush verdict signoff/elias_acs_flush.toml $top_signoff
  step mutant-compare scripts/mutant_compare.sh -j 4 -d designs/elias_acs_flush.json \
    -o build/mutant_compare_flush $top_signoff
  step flat-timing env FLAT_TOP=$top_signoff scripts/flat_timing.sh
) &

top_results=build/flow/results/ihp-sg13g2/elias_acs/flush
patched=build/eco/flush
(
  step layout make check-layout
  step scan-pair scripts/scan_shift.sh pair
  step scan-top env SCAN_TOP_NETLIST=$top_results/6_final.v SCAN_BENCH=$patched/tb \
    scripts/scan_shift.sh top
  step loop-latency env LOOP_TOP_NETLIST=$top_results/6_final.v LOOP_RTL_LIST=$patched/files.f \
    LOOP_BENCH=$patched/tb LOOP_CASES=$patched/tests/cases scripts/loop_latency.sh
  step idle-power env TOP_NETLIST=$top_results/6_final.v TOP_SPEF=$top_results/6_final.spef \
    POWER_BENCH=$patched/tb POWER_CASES=$patched/tests/cases scripts/idle_power.sh
  step reset-x env RTL_FILES="-f $patched/files.f" XCHECK_BENCH=$patched/tb tb/xcheck.sh
  step ingress-flush tb/ingress_flush.sh $patched/rtl/top/acs_ingress.sv
  step handoff make handoff
) &
# the GDS antenna check, by script, because a second make beside the one in
# the group above would race it on the stage sums
pair_results=build/flow/results/ihp-sg13g2/acs_pair/base
(
  step antennas-pair scripts/antenna_strict.sh $pair_results/6_final.gds acs_pair \
    $pair_results/6_final.odb build/antenna/acs_pair
  step antennas-top scripts/antenna_strict.sh $top_results/6_final.gds elias_acs \
    $top_results/6_final.odb build/antenna/elias_acs
) &
wait

# the partition's views come from the hand-off, the top's from its sign-off
step model-check env MODEL_CHECK_TOP=$top_signoff scripts/model_check.sh

summary 15

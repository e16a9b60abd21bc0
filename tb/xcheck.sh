#!/bin/sh
# four-state check of the control outputs after reset, with plusargs passed to the simulation
# RTL_FILES replaces "-f rtl/files.f", XCHECK_BENCH the testbench folder tb and
# XCHECK_DIR the work folder
set -e
cd "$(dirname "$0")/.."

work=${XCHECK_DIR:-build/tb/xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_FILES:--f rtl/files.f}
testbench=${XCHECK_BENCH:-tb}
mkdir -p $work

iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o $work/xcheck.vvp \
  $rtl \
  $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $testbench/models/sg13g2_slgcp_1.v \
  $testbench/xcheck_tb.sv

# the pass line is required as well as the exit status, so that a crash is never a pass
output=$(vvp -n $work/xcheck.vvp "$@") || status=$?
echo "$output"
[ -z "$status" ] || exit "$status"
echo "$output" | grep -q '^XCHECK PASS$'

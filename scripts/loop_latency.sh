#!/bin/bash
# usage: scripts/loop_latency.sh [--mults 1|2] [--test NAME] [--seed N] [--extra-stage]
set -u
cd "$(dirname "$0")/.."

mults=2
test_name=workload
seed=1
extra_stage=no
while [ $# -gt 0 ]; do
  case $1 in
    --mults) mults=$2; shift 2 ;;
    --test) test_name=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --extra-stage) extra_stage=yes; shift ;;
    *) echo "LOOP LATENCY FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "LOOP LATENCY FAIL: $*"
  exit 1
}

case $mults in
  1) defines=+define+ACS_LANE_MULTS=1 ;;
  2) defines= ;;
  *) fail "--mults takes 1 or 2" ;;
esac

folder=build/loop/m$mults
[ $extra_stage = yes ] && folder=${folder}_extra
mkdir -p $folder || fail "cannot create $folder"

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tb/models/sg13g2_slgcp_1.v
tb/elias_acs_tb.sv
tb/loop_monitor.sv"
rtl=$(cat rtl/files.f) || fail "rtl/files.f missing"
for file in $rtl $models; do
  [ -f "$file" ] || fail "$file missing"
done
[ -d tests/cases/$test_name ] || fail "tests/cases/$test_name missing"

# patched copy with one more register on the error input of u_pair2
# The register sits on the chain between u_pair1 and u_pair2, so u_pair3
# receives the error one cycle late as well.
if [ $extra_stage = yes ]; then
  patched=$folder/elias_acs.sv
  awk '
    /^  acs_pair u_pair2 \(/ {
      print "  logic        err_late_valid;"
      print "  logic [15:0] err_late_i;"
      print "  logic [15:0] err_late_q;"
      print ""
      print "  always_ff @(posedge core_clk or negedge rst_n) begin"
      print "    if (!rst_n) begin"
      print "      err_late_valid <= 1'\''b0;"
      print "      err_late_i     <= 16'\''d0;"
      print "      err_late_q     <= 16'\''d0;"
      print "    end else begin"
      print "      err_late_valid <= err_valid[2];"
      print "      err_late_i     <= err_i[2];"
      print "      err_late_q     <= err_q[2];"
      print "    end"
      print "  end"
      print ""
    }
    { sub(/\.err_in_valid  \(err_valid\[2\]\)/, ".err_in_valid  (err_late_valid)")
      sub(/\.err_in_i      \(err_i\[2\]\)/, ".err_in_i      (err_late_i)")
      sub(/\.err_in_q      \(err_q\[2\]\)/, ".err_in_q      (err_late_q)")
      print }
  ' rtl/top/elias_acs.sv > $patched || fail "cannot write $patched"
  [ "$(grep -c 'err_late_' $patched)" = 12 ] || fail "patch of elias_acs.sv did not apply"
  rtl=$(echo "$rtl" | sed "s|^rtl/top/elias_acs.sv\$|$patched|")
  echo "patched copy $patched: one extra register on the error input of u_pair2"
fi

start=$SECONDS
verilator --binary --timing -j 2 -Wno-fatal \
  --top-module loop_monitor --timescale 1ns/1ps -Mdir $folder/obj -o loop_monitor \
  +define+FUNCTIONAL $defines \
  $rtl $models > $folder/build.log 2>&1 || { tail -20 $folder/build.log; fail "build failed, see $folder/build.log"; }
echo "build $((SECONDS - start)) s"

# the bench reads its cases relative to the checkout
log=$folder/$test_name.log
start=$SECONDS
timeout 3600 $folder/obj/loop_monitor +test=$test_name +seed=$seed +mults=$mults +period_ns=10 > $log 2>&1
status=$?
echo "simulation of $test_name with LANE_MULTS $mults: $((SECONDS - start)) s, exit $status"

grep -E '^(u_pair[0-3]  loop|LOOP FAIL|loop monitor|BENCH)' $log
[ $status -eq 0 ] || fail "simulation exit $status, see $log"
grep -q '^BENCH PASS' $log || fail "bench did not pass, see $log"
grep -q '^loop monitor pass' $log || fail "see $log"
[ "$(grep -c '^u_pair[0-3]  loop' $log)" = 4 ] || fail "not all four instances reported, see $log"
echo "LOOP LATENCY PASS"

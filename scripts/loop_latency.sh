#!/bin/bash
# usage: scripts/loop_latency.sh [--mults 1|2] [--build rtl|netlist|both] [--test NAME] [--seed N] [--extra-stage]
# LOOP_DIR replaces build/loop, LOOP_PAIR_NETLIST and LOOP_TOP_NETLIST the final netlists,
# LOOP_RTL_LIST rtl/files.f, LOOP_BENCH the testbench folder tb, LOOP_CASES tests/cases and
# LOOP_PERIOD_NS the core period of 10 ns
set -u
cd "$(dirname "$0")/.."

mults=2
builds=both
test_name=workload
seed=1
extra_stage=no
while [ $# -gt 0 ]; do
  case $1 in
    --mults) mults=$2; shift 2 ;;
    --build) builds=$2; shift 2 ;;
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
case $builds in
  rtl) run_rtl=yes; run_netlist=no ;;
  netlist) run_rtl=no; run_netlist=yes ;;
  both) run_rtl=yes; run_netlist=yes ;;
  *) fail "--build takes rtl, netlist or both" ;;
esac
# the hardened netlists are the two-multiplier build
if [ $mults = 1 ] && [ $run_netlist = yes ]; then
  [ $builds = netlist ] && fail "the final netlists are built with LANE_MULTS 2"
  echo "LANE_MULTS 1 has no netlist, RTL only"
  run_netlist=no
fi

period=${LOOP_PERIOD_NS-10}
case $period in
  ''|*[!0-9.]*) fail "core period '$period' is not a figure in ns" ;;
esac

folder=${LOOP_DIR:-build/loop}/m$mults
[ $extra_stage = yes ] && folder=${folder}_extra
mkdir -p $folder || fail "cannot create $folder"

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
testbench=${LOOP_BENCH:-tb}
models="$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$testbench/models/sg13g2_slgcp_1.v"
bench="$testbench/elias_acs_tb.sv
$testbench/loop_monitor.sv"
rtl_list=${LOOP_RTL_LIST:-rtl/files.f}
rtl=$(cat $rtl_list) || fail "$rtl_list missing"
for file in $rtl $models $bench; do
  [ -f "$file" ] || fail "$file missing"
done
cases=${LOOP_CASES:-tests/cases}
[ -d $cases/$test_name ] || fail "$cases/$test_name missing"

# one simulation; the bench reads its cases relative to the checkout
simulate() {
  local binary=$1
  local log=$2
  local start=$SECONDS
  timeout 3600 $binary +test=$test_name +seed=$seed +mults=$mults +period_ns=$period${LOOP_CASES:+ +cases=$LOOP_CASES} > $log 2>&1
  local status=$?
  echo "simulation of $test_name: $((SECONDS - start)) s, exit $status"
  grep -E '^(u_pair[0-3]  |LOOP FAIL|loop monitor|BENCH)' $log
  [ $status -eq 0 ] || fail "simulation exit $status, see $log"
  grep -q '^BENCH PASS' $log || fail "bench did not pass, see $log"
  grep -q '^loop monitor pass' $log || fail "see $log"
}

# loop of one instance from a log, by the sample tags (RTL) or the registers
loop_of() {
  sed -n "s/^u_pair$2  $3loop \([0-9][0-9]*\) cycles .*/\1/p" $1
}

# RTL
if [ $run_rtl = yes ]; then
  rtl_folder=$folder/rtl
  mkdir -p $rtl_folder
  sources=$rtl

  # patched copy with one more register on the error input of u_pair2
  # The register sits on the chain between u_pair1 and u_pair2, so u_pair3
  # receives the error one cycle late as well.
  if [ $extra_stage = yes ]; then
    top_rtl=$(echo "$rtl" | grep '/top/elias_acs\.sv$')
    [ -f "$top_rtl" ] || fail "$rtl_list has no single top/elias_acs.sv"
    patched=$rtl_folder/elias_acs.sv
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
    ' $top_rtl > $patched || fail "cannot write $patched"
    [ "$(grep -c 'err_late_' $patched)" = 12 ] || fail "patch of elias_acs.sv did not apply"
    sources=$(echo "$rtl" | sed "s|^$top_rtl\$|$patched|")
    echo "patched copy $patched: one extra register on the error input of u_pair2"
  fi

  start=$SECONDS
  verilator --binary --timing -j 2 -Wno-fatal \
    --top-module loop_monitor --timescale 1ns/1ps -Mdir $rtl_folder/obj -o loop_monitor \
    +define+FUNCTIONAL $defines \
    $sources $models $bench > $rtl_folder/build.log 2>&1 \
    || { tail -20 $rtl_folder/build.log; fail "RTL build failed, see $rtl_folder/build.log"; }
  echo "RTL build $((SECONDS - start)) s"
  simulate $rtl_folder/obj/loop_monitor $rtl_folder/$test_name.log
  [ "$(grep -c '^u_pair[0-3]  loop' $rtl_folder/$test_name.log)" = 4 ] \
    || fail "not all four instances reported, see $rtl_folder/$test_name.log"
fi

# netlists
if [ $run_netlist = yes ]; then
  netlist_folder=$folder/netlist
  mkdir -p $netlist_folder
  results=build/flow/results/ihp-sg13g2
  pair_netlist=${LOOP_PAIR_NETLIST:-$results/acs_pair/base/6_final.v}
  top_netlist=${LOOP_TOP_NETLIST:-$results/elias_acs/eco/6_final.v}
  liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  command -v yosys > /dev/null || fail "yosys not found"
  for file in $pair_netlist $top_netlist $liberty; do
    [ -s $file ] || fail "$file missing"
  done
  echo "netlists: $pair_netlist in u_pair0 to u_pair3, $top_netlist"

  # generated files keep their date unless they change, so the bench is not rebuilt
  update() {
    cmp -s $1.new $1 && rm $1.new || mv $1.new $1
  }

  # cell models from Liberty
  # read_liberty leaves out the clock gate, whose model comes from tb/models
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $netlist_folder/cells.v.new" \
    > $netlist_folder/cells.log 2>&1 || fail "cell models: see $netlist_folder/cells.log"
  update $netlist_folder/cells.v

  # launch and update registers by the names synthesis keeps
  register_of() {
    grep -oE "^ *sg13g2_[a-z0-9_]+ \\\\u_lane\.$1\\\$_[A-Za-z0-9_]+ " $pair_netlist | awk '{print $2}'
  }
  launch_register=$(register_of psum_valid)
  update_register=$(register_of delta_valid)
  for register in "$launch_register" "$update_register"; do
    [ "$(echo "$register" | grep -c .)" = 1 ] || fail "$pair_netlist: no single launch and update register ($launch_register, $update_register)"
  done
  echo "launch register $launch_register, update one lane clock edge after $update_register"
  for k in 0 1 2 3; do
    echo "assign launch_clock[$k] = bench.dut.u_pair$k.$launch_register .CLK;"
    echo "assign launch_valid[$k] = bench.dut.u_pair$k.$launch_register .Q;"
    echo "assign update_clock[$k] = bench.dut.u_pair$k.$update_register .CLK;"
    echo "assign delta_flag[$k] = bench.dut.u_pair$k.$update_register .Q;"
  done > $netlist_folder/loop_registers.svh.new
  update $netlist_folder/loop_registers.svh

  # copy of the top netlist with one more register on the error input of u_pair2
  top_source=$top_netlist
  if [ $extra_stage = yes ]; then
    top_source=$netlist_folder/elias_acs_extra.v
    awk '
      BEGIN { count = 0 }
      /^ *acs_pair u_pair2 \(/ { inside = 1 }
      inside && /^    \./ { port = $0 ~ /^    \.err_in_/ }
      inside && port {
        line = $0
        out = ""
        if (match(line, /^    \.[a-z_]+\(/)) {
          out = substr(line, 1, RLENGTH)
          line = substr(line, RLENGTH + 1)
        }
        while (match(line, /\\[^ ]+ |[0-9]+'\''[bhd][0-9a-fA-F]+|[A-Za-z_][A-Za-z0-9_$]*/)) {
          name = substr(line, RSTART, RLENGTH)
          out = out substr(line, 1, RSTART - 1)
          line = substr(line, RSTART + RLENGTH)
          if (name ~ /'\''/) {
            out = out name
            continue
          }
          if (!(name in late)) {
            late[name] = "loop_late_" count
            source[count++] = name
          }
          out = out late[name] (name ~ /^\\/ ? " " : "")
        }
        $0 = out line
      }
      inside && /\);/ { inside = 0 }
      /^endmodule/ {
        for (n = 0; n < count; n++)
          print " reg loop_late_" n ";"
        print " always @(posedge core_clk) begin"
        for (n = 0; n < count; n++)
          print "  loop_late_" n " <= " source[n] ";"
        print " end"
      }
      { print }
    ' $top_netlist > $top_source || fail "cannot write $top_source"
    [ "$(grep -c '^  loop_late_[0-9]* <= ' $top_source)" = 33 ] && [ "$(grep -c 'loop_late_[0-9]' $top_source)" = 99 ] \
      || fail "patch of $top_netlist did not apply"
    echo "patched copy $top_source: one extra register on the 33 error inputs of u_pair2"
  fi

  sources="$netlist_folder/cells.v $models $pair_netlist $top_source $bench"
  binary=$netlist_folder/obj/loop_monitor
  stale=yes
  if [ -x $binary ] && [ "$(cat $netlist_folder/obj/sources 2>/dev/null)" = "$sources" ]; then
    stale=$(find $sources $netlist_folder/loop_registers.svh -newer $binary | head -1)
  fi
  start=$SECONDS
  if [ -n "$stale" ]; then
    rm -rf $netlist_folder/obj
    verilator --binary --timing -j 4 -Wno-fatal \
      --top-module loop_monitor --timescale 1ns/1ps -Mdir $netlist_folder/obj -o loop_monitor \
      +define+FUNCTIONAL +define+LOOP_NETLIST -I$netlist_folder \
      $sources > $netlist_folder/build.log 2>&1 \
      || { tail -20 $netlist_folder/build.log; fail "netlist build failed, see $netlist_folder/build.log"; }
    echo "$sources" > $netlist_folder/obj/sources
  fi
  echo "netlist build $((SECONDS - start)) s"
  simulate $binary $netlist_folder/$test_name.log
fi

# one line an instance and build
echo "instance  build    loop (cycles)"
loops=""
for k in 0 1 2 3; do
  for build in rtl netlist; do
    eval "[ \$run_$build = yes ]" || continue
    if [ $build = rtl ]; then
      loop=$(loop_of $rtl_folder/$test_name.log $k "")
    else
      loop=$(loop_of $netlist_folder/$test_name.log $k "registers  ")
    fi
    printf "u_pair%d   %-7s  %s\n" $k $build "${loop:-none}"
    loops="$loops ${loop:-none}"
  done
done
set -- $loops
first=$1
for loop in $loops; do
  case $loop in
    ''|*[!0-9]*) fail "an instance has no single loop figure" ;;
  esac
  [ $loop = $first ] || fail "loops differ:$loops"
done
[ $first -le 16 ] || fail "loop of $first cycles exceeds 16"
echo "LOOP LATENCY PASS"

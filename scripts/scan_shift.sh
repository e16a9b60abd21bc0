#!/bin/bash
# usage: scripts/scan_shift.sh pair|top
# SCAN_PAIR_NETLIST and SCAN_TOP_NETLIST override the final netlists (a .odb is
# written out first), SCAN_SEED changes the pattern, and SCAN_BREAK=link[:CHAIN]
# or enable[:CHAIN] runs on a copy with one chain broken; SCAN_BENCH replaces
# the testbench folder tb and SCAN_DIR the work folder
set -u
cd "$(dirname "$0")/.."

level=${1:-}
results=build/flow/results/ihp-sg13g2
pair_netlist=${SCAN_PAIR_NETLIST:-$results/acs_pair/base/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-$results/elias_acs/eco/6_final.v}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
testbench=${SCAN_BENCH:-tb}
work=${SCAN_DIR:-build/scan/$level${SCAN_BREAK:+-broken}}
start=$SECONDS

fail() {
  echo "FAIL $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

case $level in
  pair)
    module=acs_pair
    netlists=($pair_netlist)
    define=
    macros="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"
    ;;
  top)
    module=elias_acs
    netlists=($pair_netlist $top_netlist)
    define=-DSCAN_TOP
    macros="RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
            RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist"
    ;;
  *)
    echo "usage: scripts/scan_shift.sh pair|top"
    exit 2
    ;;
esac

for tool in yosys python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
models=()
for macro in $macros; do
  models+=($sram/$macro.v)
done
for file in "${netlists[@]}" $liberty "${models[@]}" $testbench/models/sg13g2_slgcp_1.v $testbench/scan_shift_tb.sv; do
  [ -s $file ] || fail "$file is missing"
done
rm -rf $work
mkdir -p $work
echo "netlists: ${netlists[*]}"

# a placed database stands in for its netlist
for index in "${!netlists[@]}"; do
  database=${netlists[$index]}
  if [[ $database == *.odb ]]; then
    netlist=$work/netlist_$index.v
    SCAN_DATABASE=$database SCAN_NETLIST=$netlist openroad -no_init -exit scripts/scan_netlist.tcl \
      > $work/netlist_$index.log 2>&1 && [ -s $netlist ] || fail "openroad could not write $netlist"
    netlists[$index]=$netlist
  fi
done

# cell models from Liberty
# read_liberty leaves out the clock gate, which has no function, so the bench
# takes its own model of sg13g2_slgcp_1
yosys -q -l $work/cells.log \
  -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"

# broken copy for the failure demonstration
if [ -n "${SCAN_BREAK:-}" ]; then
  last=$((${#netlists[@]} - 1))
  python3 scripts/scan_break.py $work/cells.v $SCAN_BREAK ${netlists[$last]} $work/broken.v \
    || fail "no broken copy written"
  netlists[$last]=$work/broken.v
fi

# chains from the netlist
python3 scripts/scan_trace.py $work/cells.v $work "${netlists[@]}" > $work/trace.log 2>&1
trace_status=$?
[ -s $work/scan_chains.svh ] || { cat $work/trace.log; fail "trace wrote no chains"; }
grep -v "^$module chain" $work/trace.log

# shift simulation
iverilog -g2012 -DFUNCTIONAL $define -s scan_shift_tb -I $work -o $work/scan_shift.vvp \
  $work/cells.v $testbench/models/sg13g2_slgcp_1.v "${models[@]}" "${netlists[@]}" $testbench/scan_shift_tb.sv \
  > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "iverilog could not build the bench"; }
vvp -n $work/scan_shift.vvp +seed=${SCAN_SEED:-1} > $work/sim.log 2>&1
sim_status=$?

# one line a chain, from the trace and the simulation
awk -v module=$module '
  FNR == NR {
    if ($1 == module && $2 == "chain") {
      if (match($11, /\.[0-9]+$/))
        via[$3] = " through " substr($11, 1, RSTART - 1) " chain " substr($11, RSTART + 1)
      state = $0
      sub(/.* via [^ ]+ /, "", state)
      if (state != "traced")
        trace[$3] = ", trace " state
    }
    next
  }
  $1 == "chain" {
    number = $2
    sub(/^chain [0-9]+ /, "")
    print module " chain " number via[number] ": " $0 trace[number]
  }
' $work/trace.log $work/sim.log

# chains 3 + 2k and 4 + 2k of the top are those of u_pairk
mapping=0
if [ $level = top ]; then
  for chain in $(seq 3 10); do
    grep -q "^elias_acs chain $chain .* via u_pair$(((chain - 3) / 2)).$(((chain - 3) % 2)) " $work/trace.log \
      || { echo "FAIL elias_acs chain $chain does not pass through u_pair$(((chain - 3) / 2)) chain $(((chain - 3) % 2))"; mapping=1; }
  done
fi

grep "^SCAN SIM" $work/sim.log || { tail -20 $work/sim.log; fail "simulation ended without a verdict"; }
echo "run time $((SECONDS - start)) s"

[ $trace_status -eq 0 ] || fail "trace"
[ $mapping -eq 0 ] || fail "chain order at the partitions"
[ $sim_status -eq 0 ] || fail "vvp exit status $sim_status"
grep -q "^SCAN SIM PASS$" $work/sim.log || fail "simulation"
grep -q "FAIL" $work/sim.log && fail "simulation"
echo "SCAN SHIFT PASS"

#!/bin/sh
# usage: tb/run.sh TEST [plusargs], or tb/run.sh build
set -e
cd "$(dirname "$0")/.."

obj=${TB_OBJ:-build/tb/obj}
binary=$obj/elias_acs_tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=${RTL_FILES:--f rtl/files.f}

# one build at a time in the shared folder
mkdir -p $obj
exec 9> $obj.lock
flock 9

stale=yes
if [ -x "$binary" ] && [ "$(cat $obj/rtl.args 2>/dev/null)" = "$rtl" ]; then
  stale=$(find rtl tb -newer "$binary" \( -name '*.sv' -o -name '*.v' -o -name '*.f' -o -name '*.svh' \) | head -1)
fi

if [ -n "$stale" ]; then
  verilator --binary --timing -j 4 -Wno-fatal \
    --top-module elias_acs_tb --timescale 1ns/1ps -Mdir $obj -o elias_acs_tb \
    +define+FUNCTIONAL ${TB_DEFINES:-} \
    $rtl \
    $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tb/models/sg13g2_slgcp_1.v \
    tb/elias_acs_tb.sv > $obj/build.log 2>&1 || { tail -40 $obj/build.log; exit 1; }
  echo "$rtl" > $obj/rtl.args
fi

flock -u 9
[ "$1" = build ] && exit 0
test_name=$1
shift
exec $binary +test=$test_name "$@" +period_ns=10

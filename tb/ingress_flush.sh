#!/bin/bash
# usage: tb/ingress_flush.sh ACS_INGRESS_SOURCE
set -eu

if [ $# -ne 1 ]; then
  echo "usage: tb/ingress_flush.sh ACS_INGRESS_SOURCE" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "ingress source $1 not found" >&2
  exit 1
fi
source_file=$(realpath "$1")
cd "$(dirname "$0")/.."

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "iverilog or vvp not found" >&2
  exit 1
fi

work=build/ingress_flush
mkdir -p $work
rm -f $work/ingress_flush.vvp $work/run.log

iverilog -g2012 -s ingress_flush_tb -o $work/ingress_flush.vvp \
  rtl/common/acs_sync.sv \
  rtl/common/acs_reset_sync.sv \
  "$source_file" \
  tb/ingress_flush_tb.sv

# the pass line is required as well as the exit status, so that a crash is never a pass
status=0
vvp -n $work/ingress_flush.vvp > $work/run.log 2>&1 || status=$?
cat $work/run.log
[ "$status" -eq 0 ] || exit "$status"
[ "$(tail -n 1 $work/run.log)" = "BENCH PASS" ]

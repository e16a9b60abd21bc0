#!/bin/bash
# usage: scripts/antenna_strict.sh GDS TOPCELL ODB OUT
# Antenna ratios of a merged GDS, with the metal and gates inside its macros,
# by a run-time copy of the kit's antenna deck in which a driver or a diode
# protects a gate only on the layers at and above the metal that joins it.
# The kit's deck counts any diffusion on the net at every layer.
set -u

if [ $# -ne 4 ] || [ ! -r "$1" ] || [ ! -r "$3" ]; then
  echo "ANTENNA FAIL: usage: $0 GDS TOPCELL ODB OUT, with GDS and ODB readable"
  exit 2
fi
gds=$(realpath "$1")
top=$2
odb=$(realpath "$3")
out=$(realpath -m "$4")
cd "$(dirname "$0")/.."
threads=${ANTENNA_THREADS:-4}
decks=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
rm -rf $out
mkdir -p $out

# diffusion is judged with each layer's own connectivity, and the
# net-wide diode flag is dropped, so every ratio meets the limit without a
# diode (Ant.b, Ant.d)
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
  $decks/antenna.drc > $out/strict.drc
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if [ $(grep -c -F "$edit" $out/strict.drc) -ne 1 ]; then
    echo "ANTENNA FAIL: the kit's deck has changed, the edit '$edit' did not take exactly once"
    exit 2
  fi
done

# the deck writes a relative report beside the GDS, so the path is absolute
if ! klayout -b -r $out/strict.drc -rd input=$gds -rd topcell=$top \
  -rd report=$out/antenna.lyrdb -rd threads=$threads > $out/klayout.log 2>&1; then
  echo "ANTENNA FAIL: klayout stopped, last lines of $out/klayout.log:"
  tail -n 5 $out/klayout.log
  exit 2
fi

ANTENNA_REPORT=$out/antenna.lyrdb ANTENNA_ODB=$odb ANTENNA_TOP=$top \
  openroad -no_init -no_splash -exit -python scripts/antenna_report.py 2>&1 | tee $out/report.txt
exit ${PIPESTATUS[0]}

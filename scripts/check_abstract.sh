#!/bin/bash
# usage: scripts/check_abstract.sh LEF
# fails on every signal pin of the abstract that lacks its antenna values
set -u

if [ $# -ne 1 ] || [ ! -r "$1" ]; then
  echo "CHECK ABSTRACT FAIL: cannot read the abstract '${1:-}'"
  exit 2
fi

awk '
function fail(text) {
  print "CHECK ABSTRACT FAIL: " text
  failed = 1
  exit 1
}

function finish(   missing) {
  if (direction == "")
    fail("pin " pin " has no DIRECTION")
  if (use == "POWER" || use == "GROUND")
    return
  signals++
  missing = ""
  if (direction == "INPUT" && !gate)
    missing = missing " ANTENNAGATEAREA"
  if (direction == "OUTPUT" && !diffusion)
    missing = missing " ANTENNADIFFAREA"
  if (direction == "INOUT" && !gate && !diffusion)
    missing = missing " ANTENNAGATEAREA or ANTENNADIFFAREA"
  if (!metal)
    missing = missing " ANTENNAPARTIALMETALAREA"
  if (missing != "") {
    print pin " " direction " lacks" missing
    lacking++
  }
}

$1 == "MACRO" {
  macros++
}

$1 == "PIN" {
  if (pin != "")
    fail("pin " pin " has no END before line " NR)
  pin = $2
  direction = ""
  use = ""
  gate = 0
  diffusion = 0
  metal = 0
  next
}

pin == "" {
  next
}

$1 == "END" && $2 == pin {
  finish()
  pins++
  pin = ""
  next
}

$1 == "DIRECTION" {
  direction = $2
}

$1 == "USE" {
  use = $2
}

# a value of zero or a word in place of the number counts as missing
$1 ~ /^ANTENNA(GATE|DIFF|PARTIALMETAL)AREA$/ && $2 !~ /^[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$/ {
  fail("unreadable value on line " NR ": " $0)
}

$1 == "ANTENNAGATEAREA" && $2 + 0 > 0 {
  gate = 1
}

$1 == "ANTENNADIFFAREA" && $2 + 0 > 0 {
  diffusion = 1
}

$1 == "ANTENNAPARTIALMETALAREA" && $2 + 0 > 0 {
  metal = 1
}

END {
  if (failed)
    exit 1
  if (pin != "")
    fail("pin " pin " has no END")
  if (macros != 1 || pins == 0)
    fail("expected one MACRO with pins, found " macros + 0 " macros and " pins + 0 " pins")
  if (lacking) {
    print "CHECK ABSTRACT FAIL: " lacking " of " signals " signal pins lack antenna values"
    exit 1
  }
  print "CHECK ABSTRACT PASS: " signals " signal pins with antenna values, " pins - signals " supply pins"
}
' "$1"

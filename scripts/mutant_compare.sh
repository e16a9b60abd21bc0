#!/bin/bash
# usage: scripts/mutant_compare.sh [-m "N ..."] [-s "zeros ones 1 ..."] [-j JOBS] [-o DIR] [-d DESIGN] RUN
# RUN is the --out folder of a signoff mutants run and DESIGN the design file of its
# configuration (designs/elias_acs.json). Exit 0 when every hash equals the unmutated
# one, 1 when one differs, 2 when something cannot run.
set -u -o pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

mutants=
starts="zeros ones 1 2 3"
jobs=4
work=build/mutant_compare
design=designs/elias_acs.json
cpu_limit=300
while [ $# -gt 1 ]; do
  case $1 in
    -m) mutants=$2; shift 2 ;;
    -s) starts=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    -o) work=$2; shift 2 ;;
    -d) design=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || { echo "COMPARE FAIL: give one mutants run folder after the options"; exit 2; }

fail() {
  echo "COMPARE FAIL: $*"
  exit 2
}

[ -d "$1/mutants" ] || fail "$1/mutants not found"
run=$(cd "$1/mutants" && pwd)

[ -f "$run/mutants.csv" ] || fail "$run/mutants.csv not found"
[ "$jobs" -ge 1 ] 2> /dev/null || fail "-j takes a count of simulations"
mkdir -p "$work/logs" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -f "$work"/logs/* "$work/differing"

# survivors of the run unless named
if [ -z "$mutants" ]; then
  mutants=$(awk -F, 'NR > 1 && $3 == "survived" { print $1 }' "$run/mutants.csv" | xargs)
  [ -n "$mutants" ] || fail "no survivor in $run/mutants.csv"
fi

# each mutant's own run command gives its bench and its selection
bench=
for number in $mutants; do
  command_file=$run/runs/$number.log.cmd
  [ -f "$command_file" ] || fail "mutant $number has no command file $command_file"
  grep -q -- "+signoff_mutant=$number\( \|$\)" "$command_file" \
    || fail "$command_file does not select mutant $number"
  script=$(grep -o '/[^ ]*/bench[0-9]*/[^ ]*\.sh' "$command_file") \
    || fail "no bench in $command_file"
  folder=$(dirname "$script")
  [ -z "$bench" ] || [ "$bench" = "$folder" ] || fail "mutants run on $bench and on $folder"
  bench=$folder
done

# build the mutated design as the run built it, into a folder of our own
build_file=$bench/build.log.cmd
compile_file=$bench/compile.log.cmd
[ -f "$build_file" ] || fail "$build_file not found"
[ -f "$compile_file" ] || fail "$compile_file not found"
mutated=$(grep -o '[^ ]*/mutated\.v' "$build_file") || fail "$build_file names no mutated.v"
[ -f "$mutated" ] || fail "$mutated not found"
for file in $(grep -o '[^ ]*\.s\?v\b' "$build_file"); do
  [ -f "$file" ] || fail "$file of the build is missing"
  case $file in
    */tb/*) ;;
    "$root"/*) [ "$file" -nt "$build_file" ] && fail "$file changed after the run, so its mutated.v is stale" ;;
  esac
done
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") \
  || fail "cannot read the bench files of $design"
[ -n "$bench_files" ] || fail "$design names no bench file"
for file in $bench_files; do
  grep -q -- "$root/$file" "$build_file" || fail "$build_file does not build $file"
done

select_net=$(grep -A1 '^ *signoff_select ' "$mutated" | grep -o '\.on([^)]*)' | sed 's/^\.on(\(.*\))$/\1/')
[ -n "$select_net" ] || fail "no mutant selection in $mutated"
for number in $mutants; do
  grep -qF "$select_net[$number]" "$mutated" || fail "mutant $number is not in $mutated"
done

build=$(sed "s#--Mdir $bench/obj#--Mdir $work/obj#" "$build_file")
compile=$(sed "s#^cd $bench #cd $work #" "$compile_file")
[[ $build == *"--Mdir $work/obj"* ]] || fail "cannot move the build of $build_file"
[[ $compile == "cd $work "* ]] || fail "cannot move the compile of $compile_file"
echo "building $mutated with +output_hash in $work/obj"
bash -c "$build" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }
bash -c "$compile" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed, see $work/compile.log"; }
[ -x "$work/obj/bench" ] || fail "$work/obj/bench not built"

# the bench's runs, from the run's own commands of the unmutated design
reference=
runs=
for command_file in "$bench"/*.log.cmd; do
  name=$(basename "$command_file" .log.cmd)
  case $name in
    *.again|build|compile) continue ;;
  esac
  arguments=$(grep -o ' +.*' "$command_file" | xargs -n 1 | grep -v '^+verilator+' | grep -v '^+signoff_mutant=' | xargs)
  number=$(grep -o '+signoff_mutant=[0-9]*' "$command_file" | cut -d= -f2)
  [ -n "$arguments" ] && [ -n "$number" ] || fail "cannot read $command_file"
  [ -z "$reference" ] || [ "$reference" = "$number" ] || fail "$command_file selects mutant $number"
  reference=$number
  echo "$arguments" > "$work/logs/$name.arguments"
  runs="$runs $name"
done
[ -n "$runs" ] || fail "no bench run in $bench"
expected=$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") \
  || fail "cannot read the bench runs of $design"
[ $(echo $runs | wc -w) -eq "$expected" ] || fail "$(echo $runs | wc -w) runs in $bench, the design names $expected"

# one simulation
simulate() {
  local variant=$1 start=$2 name=$3 number initial
  number=$variant
  [ "$variant" = none ] && number=$reference
  case $start in
    zeros) initial="+verilator+seed+1 +verilator+rand+reset+0" ;;
    ones) initial="+verilator+seed+1 +verilator+rand+reset+1" ;;
    *) initial="+verilator+seed+$start +verilator+rand+reset+2" ;;
  esac
  local log=$work/logs/$variant.$start.$name.log
  (ulimit -S -t $cpu_limit && exec "$work/obj/bench" $initial $(cat "$work/logs/$name.arguments") \
     +signoff_mutant=$number +output_hash) > "$log" 2>&1
  echo $? > "$log.rc"
}
export -f simulate
export work reference cpu_limit

for start in $starts; do
  case $start in
    zeros|ones) ;;
    *) [ "$start" -ge 1 ] 2> /dev/null || fail "start $start is not zeros, ones or a seed" ;;
  esac
done

total=$(( ($(echo $mutants | wc -w) + 1) * $(echo $starts | wc -w) * $(echo $runs | wc -w) ))
echo "$total simulations of mutants $mutants and the unmutated design, $jobs at a time"
for variant in none $mutants; do
  for start in $starts; do
    for name in $runs; do
      echo "$variant $start $name"
    done
  done
done | xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' _

# table
errors=0
differing=0
equal=0
printf '\n%-8s %-26s %-5s %-6s %-8s %s\n' mutant run seed start hash bench
for variant in none $mutants; do
  for start in $starts; do
    for name in $runs; do
      log=$work/logs/$variant.$start.$name.log
      seed=$(grep -o '+seed=[0-9]*' "$work/logs/$name.arguments" | cut -d= -f2)
      status=$(cat "$log.rc" 2> /dev/null || echo none)
      hash=$(grep '^OUTPUT HASH ' "$log" 2> /dev/null | tail -1)
      verdict=fail
      grep -q '^BENCH FAIL' "$log" 2> /dev/null || { [ "$(grep '^BENCH' "$log" | tail -1)" = "BENCH PASS" ] && verdict=pass; }
      if [ "$status" != 0 ] || [ -z "$hash" ]; then
        result=error
        errors=$((errors + 1))
        echo "error: $log: exit $status${hash:+, }${hash:-, no hash line}"
      elif [ $variant = none ]; then
        result=${hash#OUTPUT HASH core }
        result=${result%% *}
        if [ $verdict != pass ]; then
          errors=$((errors + 1))
          echo "error: $log: the unmutated design fails the bench"
        fi
      elif [ "$hash" = "$(grep '^OUTPUT HASH ' "$work/logs/none.$start.$name.log" 2> /dev/null | tail -1)" ]; then
        result=equal
        equal=$((equal + 1))
      else
        result=differs
        differing=$((differing + 1))
        echo "$variant $name $start" >> "$work/differing"
      fi
      printf '%-8s %-26s %-5s %-6s %-8s %s\n' $variant $name ${seed:--} $start $result $verdict
    done
  done
done

# summary
echo
for variant in $mutants; do
  count=$(grep -c "^$variant " "$work/differing" 2> /dev/null)
  described=$(python3 -c 'import csv, sys
for row in csv.DictReader(open(sys.argv[1])):
    if row["number"] == sys.argv[2]:
        print(row["verdict"] + ", " + row["change"])' "$run/mutants.csv" "$variant")
  echo "mutant $variant: ${count:-0} of $(( $(echo $starts | wc -w) * $(echo $runs | wc -w) )) runs differ ($described)"
done
rm -f "$work/differing"
[ $errors -eq 0 ] || fail "$errors of $total simulations could not run, gave no hash or failed the bench without a mutant"
if [ $differing -gt 0 ]; then
  echo "COMPARE DIFFERS: $differing of $((differing + equal)) mutant runs differ from the unmutated hashes"
  exit 1
fi
echo "COMPARE EQUAL: all $equal runs of mutants $mutants give the unmutated hashes of both clocks"

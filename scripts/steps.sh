# counted steps of a sign-off script, each logged in $logs; every step runs
logs=${logs:?the sourcing script sets logs}
mkdir -p $logs
rm -f $logs/*.result

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" > $log 2>&1; then
    echo "pass  $name ($((SECONDS - start)) s)" | tee $logs/$name.result
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 15 $log
    } | tee $logs/$name.result
  fi
}

# passes only when every step passed and the expected number of steps ran
summary() {
  local expected=$1
  local verdicts=$(for result in $logs/*.result; do head -n 1 $result; done)
  local passed=$(echo "$verdicts" | grep -c "^pass ")
  local failed=$(echo "$verdicts" | grep -c "^FAIL ")
  local failures=$(echo "$verdicts" | awk '$1 == "FAIL" { printf " %s", $2 }')
  echo "failed:${failures:- none}"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -eq $expected ]
}

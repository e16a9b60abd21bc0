#!/bin/bash
# Routes the touched nets of an ECO with every other net's wiring held. Held
# nets that the new wiring cannot pass are released and routed with it in
# the next round. The last round keeps its wiring even with violations, and
# the finishing step repairs them with every net free. If a round fails in
# another way, the edited database goes to the finishing step unrouted.
# The arguments are the results folder and the command of one round.
set -u
results=$1
shift
rounds=5

: > $results/6_1_released.txt
rm -f $results/6_1_unrouted $results/6_1_violations
for round in $(seq $rounds); do
  rm -f $results/6_1_conflicts.txt
  last=$([ $round -eq $rounds ] && echo 1 || echo 0)
  if "$@" RUN_LOG_NAME_STEM=6_rejects_route_$round ECO_LAST_ROUND=$last; then
    echo "round $round: routed with $(wc -l < $results/6_1_released.txt) released nets"
    exit 0
  fi
  if [ ! -s $results/6_1_conflicts.txt ]; then
    break
  fi
  cat $results/6_1_conflicts.txt >> $results/6_1_released.txt
  echo "round $round: $(wc -l < $results/6_1_conflicts.txt) held nets released"
done
echo "no round routed, the finishing step routes every touched net"
cp $results/6_1_edit.odb $results/6_1_route.odb
touch $results/6_1_unrouted

#!/bin/bash
# Clock trunk routing stage, between global and detailed routing
# The detailed router takes a trunk's global route as a preference, not a bound, and where a short
# run on M3 to M5 is cheaper than the via stack to M6 it lays trunk wire there. So the trunk nets
# are detail-routed here, alone, before every other net (flow/trunk_route.tcl):
#
# 1. One session routes every trunk net with M2 to M5 blocked outside a window round each trunk
#    cell, and walls between overlapping windows.
# 2. The rules report (checks/rules_report.tcl) then lists the trunk segments below M6 that leave
#    every pin-access box of their net. The nets of those segments are routed again in repair
#    sessions, each with only its own cells' windows open and every other trunk net held fixed,
#    up to three rounds.
#
# The router reads the design once per process, and the blockages differ from one session to
# the next, so each session is a process of its own. The stage writes build/flow/5_trunk.odb and
# leaves each session's log and the rules reports in build/flow/trunk.
set -euo pipefail

build=build/flow
dir=$build/trunk
rm -rf "$dir"
mkdir -p "$dir"

run() {
  MALLOC_ARENA_MAX=8 nice openroad -no_init -exit "$@"
}

echo "trunk: session 0, every trunk net"
OCE_TRUNK_IN=$build/5_global.odb OCE_TRUNK_OUT=$dir/5_trunk.odb OCE_TRUNK_DIR=$dir/session_0 \
  run flow/trunk_route.tcl > "$dir/session_0.log" 2>&1 || { tail -30 "$dir/session_0.log"; exit 1; }
grep "^trunk:" "$dir/session_0.log"

for round in 1 2 3 4; do
  # The report exits with 1 while it counts a fault, so its status says nothing here; its count
  # line must be there
  OCE_DB=$dir/5_trunk.odb run checks/rules_report.tcl > "$dir/rules_$round.txt" 2>&1 || true
  count=$(sed -n 's/^trunk_wire_off_m6_m7 \([0-9][0-9]*\)$/\1/p' "$dir/rules_$round.txt")
  if [ -z "$count" ]; then
    echo "trunk: the rules report in $dir/rules_$round.txt gives no trunk count"
    tail -30 "$dir/rules_$round.txt"
    exit 1
  fi
  echo "trunk: $count trunk segments below M6 before round $round"
  if [ "$count" = 0 ] || [ "$round" = 4 ]; then
    break
  fi
  grep "^trunk_segment " "$dir/rules_$round.txt" | cut -d" " -f2 | sort -u > "$dir/nets.txt"
  if [ ! -s "$dir/nets.txt" ]; then
    echo "trunk: the rules report counts $count trunk segments and names none"
    exit 1
  fi
  session=0
  while [ -s "$dir/nets.txt" ]; do
    session=$((session + 1))
    name=repair_$round.$session
    OCE_TRUNK_IN=$dir/5_trunk.odb OCE_TRUNK_OUT=$dir/5_next.odb OCE_TRUNK_DIR=$dir/$name \
      OCE_TRUNK_NETS=$dir/nets.txt OCE_TRUNK_LEFT=$dir/left.txt \
      run flow/trunk_route.tcl > "$dir/$name.log" 2>&1 || { tail -30 "$dir/$name.log"; exit 1; }
    grep "^trunk: repair" "$dir/$name.log"
    mv "$dir/5_next.odb" "$dir/5_trunk.odb"
    mv "$dir/left.txt" "$dir/nets.txt"
  done
done
mv "$dir/5_trunk.odb" "$build/5_trunk.odb"

#!/bin/bash
# Stage eco5: skew and repair ECO on the threshold swap's database, routed incrementally
#
# 1. flow/eco_skew.tcl delays the clock gates in front of failing setup endpoints by buffers,
#    repairs data slew and then hold, legalizes the new cells and removes the wiring of every net
#    whose pins changed or moved (build/flow/eco5/changed_nets.txt).
# 2. flow/reroute.sh routes those nets in incremental sessions: every other net keeps its wire.
# 3. flow/eco_skew.tcl times the routed result on its own extracted wires (build/flow/eco5/routed).
# 4. The rules report (checks/rules_report.tcl) gives the trunk count of the result; the stage
#    fails where the report gives none, and a count above zero is left for the sign-off's rules
#    check, as in the mend stage.
#
# The stage writes build/flow/5_eco5.odb.
set -euo pipefail

build=build/flow
dir=$build/eco5
rm -rf "$dir"
mkdir -p "$dir"

run() {
  MALLOC_ARENA_MAX=8 nice openroad -no_init -exit "$@"
}

OCE_SKEW_IN=$build/5_eco4.odb OCE_SKEW_OUT=$dir/5_skew.odb OCE_SKEW_DIR=$dir \
  run flow/eco_skew.tcl > "$dir/skew.log" 2>&1 || { tail -30 "$dir/skew.log"; exit 1; }
grep "^eco_skew:" "$dir/skew.log"

bash flow/reroute.sh "$dir/5_skew.odb" "$dir/5_eco5.odb" "$dir/route" incremental

OCE_SKEW_IN=$dir/5_eco5.odb OCE_SKEW_DIR=$dir/routed OCE_SKEW_STOP=report \
  run flow/eco_skew.tcl > "$dir/routed.log" 2>&1 || { tail -30 "$dir/routed.log"; exit 1; }
grep "^eco_skew:" "$dir/routed.log"
cat "$dir/routed/5_eco5_summary.txt"

# The report exits with 1 while it counts a fault, so its status says nothing here
OCE_DB=$dir/5_eco5.odb run checks/rules_report.tcl > "$dir/rules_out.txt" 2>&1 || true
count=$(sed -n 's/^trunk_wire_off_m6_m7 \([0-9][0-9]*\)$/\1/p' "$dir/rules_out.txt")
if [ -z "$count" ]; then
  echo "eco5: the rules report in $dir/rules_out.txt gives no trunk count"
  tail -30 "$dir/rules_out.txt"
  exit 1
fi
echo "eco5: $count trunk segments below M6 after the ECO"
mv "$dir/5_eco5.odb" "$build/5_eco5.odb"
rm -f "$dir/5_skew.odb"

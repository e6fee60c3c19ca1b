#!/bin/bash
# Trunk mend stage, between the reroute and the threshold swap
# The reroute stage lets the detailed router tear up and re-lay trunk nets that meet a violation,
# and it may lay trunk wire below M6 there. This stage puts such nets back as they were before
# the reroute and routes the nets beside them again around them:
#
# 1. The rules report (checks/rules_report.tcl) on the reroute's database names the trunk nets
#    with wire below M6 that leaves every pin-access box. With none, the reroute's database is
#    kept as it is.
# 2. The same report on the reroute's input must not name any of those nets, since their wiring
#    is taken from there.
# 3. flow/mend_restore.tcl copies the named nets' wiring from the reroute's input, checks a window
#    round each with the router's own check, and removes the wiring of every net beside one. A
#    trunk net beside one whose wiring differs joins the list, and the session runs again.
# 4. flow/reroute.sh runs the detailed router on the result, if any net lost its wiring. The
#    router routes nets without wiring first and leaves routed nets alone until its later passes.
# 5. The rules report on the result gives the count that the stage leaves. The stage fails if the
#    report gives no count; a count above zero is left for the sign-off's own rules check.
#
# The stage writes build/flow/5_mend.odb and leaves each session's log and the reports in
# build/flow/mend.
set -euo pipefail

build=build/flow
dir=$build/mend
rm -rf "$dir"
mkdir -p "$dir"

run() {
  MALLOC_ARENA_MAX=8 nice openroad -no_init -exit "$@"
}

# count REPORT: the trunk count of a rules report, or a failure if it has none
count() {
  local value
  value=$(sed -n 's/^trunk_wire_off_m6_m7 \([0-9][0-9]*\)$/\1/p' "$1")
  if [ -z "$value" ]; then
    echo "mend: the rules report in $1 gives no trunk count" >&2
    tail -30 "$1" >&2
    exit 1
  fi
  echo "$value"
}

# The report exits with 1 while it counts a fault, so its status says nothing here
OCE_DB=$build/5_reroute.odb run checks/rules_report.tcl > "$dir/rules_in.txt" 2>&1 || true
before=$(count "$dir/rules_in.txt")
echo "mend: $before trunk segments below M6 in the reroute's database"
if [ "$before" = 0 ]; then
  cp "$build/5_reroute.odb" "$build/5_mend.odb"
  exit 0
fi
grep "^trunk_segment " "$dir/rules_in.txt" | cut -d" " -f2 | sort -u > "$dir/nets.txt"
if [ ! -s "$dir/nets.txt" ]; then
  echo "mend: the rules report counts $before trunk segments and names none"
  exit 1
fi
# The report lists 40 segments at most; every net must be named for the copy
if [ "$before" -gt 40 ]; then
  echo "mend: $before trunk segments, more than the report names"
  exit 1
fi

OCE_DB=$build/5_eco2.odb run checks/rules_report.tcl > "$dir/rules_source.txt" 2>&1 || true
source_count=$(count "$dir/rules_source.txt")
while read -r net; do
  if grep -q "^trunk_segment $net " "$dir/rules_source.txt"; then
    echo "mend: $net has trunk wire below M6 in the reroute's input too"
    exit 1
  fi
done < "$dir/nets.txt"
echo "mend: $(wc -l < "$dir/nets.txt") nets to copy; the reroute's input counts $source_count"

# Each session copies the listed nets; where it names further trunk nets to copy, they join the
# list and a new session starts from the reroute's database again, up to three sessions
for session in 1 2 3; do
  OCE_MEND_IN=$build/5_reroute.odb OCE_MEND_FROM=$build/5_eco2.odb OCE_MEND_NETS=$dir/nets.txt \
    OCE_MEND_OUT=$dir/5_copied.odb OCE_MEND_DIR=$dir/restore_$session \
    run flow/mend_restore.tcl > "$dir/restore_$session.log" 2>&1 || { tail -30 "$dir/restore_$session.log"; exit 1; }
  grep "^mend:" "$dir/restore_$session.log"
  if [ ! -f "$dir/restore_$session/more.txt" ]; then
    echo "mend: session $session wrote no list of further nets"
    exit 1
  fi
  if [ ! -s "$dir/restore_$session/more.txt" ]; then
    break
  fi
  if [ "$session" = 3 ]; then
    echo "mend: three sessions, and further trunk nets are still named"
    exit 1
  fi
  { cat "$dir/nets.txt"; echo; cat "$dir/restore_$session/more.txt"; echo; } | sed '/^$/d' | sort -u > "$dir/next.txt"
  mv "$dir/next.txt" "$dir/nets.txt"
done
if [ ! -f "$dir/5_copied.odb" ]; then
  echo "mend: the last session wrote no database"
  exit 1
fi

# With no net beside a copied one, nothing is left to route
if [ -s "$dir/restore_$session/unrouted.txt" ]; then
  bash flow/reroute.sh "$dir/5_copied.odb" "$dir/5_mend.odb" "$dir/route" incremental
else
  echo "mend: no net beside a copied net, so the router does not run"
  mv "$dir/5_copied.odb" "$dir/5_mend.odb"
fi

OCE_DB=$dir/5_mend.odb run checks/rules_report.tcl > "$dir/rules_out.txt" 2>&1 || true
after=$(count "$dir/rules_out.txt")
echo "mend: $after trunk segments below M6 after the mend (before: $before)"
mv "$dir/5_mend.odb" "$build/5_mend.odb"
rm -f "$dir/5_copied.odb"

#!/bin/bash
# Detailed routing of a routed database with nothing held (flow/reroute.tcl), in new sessions
# until it finishes: used by the reroute stage and by the mend stage.
#
#   flow/reroute.sh IN OUT DIR MODE
#
# MODE full: one session that routes every signal net but the clock trunk nets from its global
# route, as the ECO rounds do. Incremental sessions on the second ECO round's database stop
# again and again on pins without an access point, so the reroute stage routes this way.
#
# MODE incremental: the router keeps the wires of nets without a violation. It can stop in any
# pass on a pin without an access point (DRT-1231), on nets that nothing has changed. A router
# session that stopped keeps its memory, so each attempt is a session of its own, from IN again.
# The nets on the pins listed in flow/reroute_pins.txt, which the router has named so on this
# layout, lose their wiring in the first session and are routed from their global routes; after
# a stop, so do the nets on every pin named since. After three such sessions a last one routes
# as in MODE full.
#
# Each session's log is DIR/session_N.log; the pins are in DIR/pins.txt.
set -euo pipefail

in=$1
out=$2
dir=$3
mode=$4
mkdir -p "$dir"
grep -v '^#' flow/reroute_pins.txt | sed '/^$/d' | sort -u > "$dir/pins.txt"

case $mode in
  full) first=4 ;;
  incremental) first=1 ;;
  *) echo "reroute: MODE is full or incremental, not '$mode'"; exit 1 ;;
esac
for session in $(seq $first 4); do
  log=$dir/session_$session.log
  full=0
  if [ "$session" = 4 ]; then
    full=1
  fi
  clear=""
  if [ -s "$dir/pins.txt" ]; then
    clear=$dir/pins.txt
  fi
  echo "reroute: session $session (every signal net but the trunk routed again: $full), log in $log"
  if OCE_REROUTE_IN=$in OCE_REROUTE_OUT=$out OCE_REROUTE_DIR=$dir OCE_REROUTE_CLEAR=$clear \
      OCE_REROUTE_FULL=$full MALLOC_ARENA_MAX=8 nice openroad -no_init -exit flow/reroute.tcl > "$log" 2>&1; then
    grep "^reroute:" "$log"
    exit 0
  fi
  grep "^reroute:" "$log" || true
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    echo "reroute: session $session failed without DRT-1231"
    tail -30 "$log"
    exit 1
  fi
  echo "reroute: session $session stopped on pins without an access point:"
  echo "$pins"
  { cat "$dir/pins.txt"; echo "$pins"; } | sed '/^$/d' | sort -u > "$dir/pins.next"
  mv "$dir/pins.next" "$dir/pins.txt"
done
echo "reroute: the router stopped in every session"
exit 1

#!/usr/bin/env bash
# Scan shift simulation of a stitched oce netlist
# usage: checks/scan_shift.sh NETLIST CHAINS [WORK_DIR]
set -uo pipefail

fail() {
  echo "scan shift: $*" >&2
  exit 2
}

[ $# -ge 2 ] || fail "usage: $0 NETLIST CHAINS [WORK_DIR]"
netlist=$(realpath -e "$1") || fail "no netlist $1"
chains=$(realpath -e "$2") || fail "no chain list $2"
work=$(realpath -m "${3:-build/scansim/run}")
cd "$(dirname "$0")/.." || fail "no repository"
for tool in yosys verilator awk timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/result.txt"
start=$(date +%s)

# Cell masters of the netlist
# Taps and other physical cells have no Liberty function and no connections, so empty modules
# stand in for them.
awk -v physical="$work/physical.txt" -v masters="$work/masters.txt" '
  /^ [A-Za-z][A-Za-z0-9_]* [^ ]+ +\(\);/ { kind[$1] = "physical"; next }
  /^ [A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/ { kind[$1] = "logic" }
  END {
    for (name in kind) {
      print name > (kind[name] == "physical" ? physical : masters)
    }
  }' "$netlist" || fail "cannot read $netlist"
touch "$work/physical.txt"
[ -s "$work/masters.txt" ] || fail "no cell instances in $netlist"

# Chain lengths
# A member counts when it is a scan flop; the lockup latch in chain 7 adds no cycle.
awk -v lengths="$work/lengths.txt" '
  FNR == NR {
    if ($0 ~ /^ [A-Za-z][A-Za-z0-9_]* [^ ]+ +\(/) {
      name = $2
      sub(/^\\/, "", name)
      master[name] = $1
    }
    next
  }
  /^chain / {
    chain = $2
    listed[chain] = $3
    flops[chain] = 0
    members[chain] = 0
    count++
    next
  }
  NF == 1 {
    name = $1
    gsub(/\\/, "", name)
    members[chain]++
    if (!(name in master)) {
      print "chain " chain " member " name " is not in the netlist" > "/dev/stderr"
      bad = 1
    } else if (master[name] ~ /^SDFH/) {
      flops[chain]++
    } else if (master[name] !~ /^DLL/) {
      print "chain " chain " member " name " is a " master[name] > "/dev/stderr"
      bad = 1
    }
    next
  }
  NF > 0 {
    print "unexpected line in the chain list: " $0 > "/dev/stderr"
    bad = 1
  }
  END {
    if (count != 8) {
      print "the chain list has " count " chains, not 8" > "/dev/stderr"
      bad = 1
    }
    for (chain = 0; chain < 8; chain++) {
      if (members[chain] != listed[chain]) {
        print "chain " chain " lists " members[chain] " members under a count of " listed[chain] > "/dev/stderr"
        bad = 1
      }
      printf "%d ", flops[chain] > lengths
    }
    exit bad
  }' "$netlist" "$chains" || fail "chain list $2 does not match the netlist"
read -r -a lengths < "$work/lengths.txt"
echo "scan shift: chains of ${lengths[*]} flops"

# Simulation build
# Every cell of the netlist runs, functional logic and macros included, so that a scan path through
# a clock gate, a buffer or the lockup latch behaves as built. A build from the same netlist and
# models is kept, because Verilator takes minutes over a netlist of this size.
sources=(checks/scan_shift.sh checks/scan_cells.tcl checks/scan_shift_icg.v checks/scan_shift_main.cpp
  flow/platform.tcl sram/*.sv)
hash=$( { cat "$netlist" "${sources[@]}"; verilator --version; yosys -V; } | sha256sum | cut -c1-64 )
if [ -x "$work/obj/scan_shift" ] && [ "$hash" = "$(cat "$work/build.sha256" 2> /dev/null)" ]; then
  echo "scan shift: netlist and models unchanged, keeping the build in $work/obj"
else
  rm -rf "$work/obj" "$work/build.sha256"

  # Cell models
  SCAN_MASTERS="$(cat "$work/masters.txt")" SCAN_CELLS="$work/cells.v" \
    yosys -q -l "$work/cells.log" -c checks/scan_cells.tcl > /dev/null \
    || fail "cell models failed, see $work/cells.log"
  while read -r master; do
    echo "module $master (); endmodule"
  done < "$work/physical.txt" > "$work/physical.v"

  # Verilator
  # Optimizing the generated C++ costs more time than the shift saves.
  threads=${SCAN_THREADS:-4}
  nice verilator --cc --exe --build -j "$threads" --top-module oce -Mdir "$work/obj" -o scan_shift \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-COMBDLY \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    "$netlist" "$work/cells.v" "$work/physical.v" checks/scan_shift_icg.v sram/*.sv \
    checks/scan_shift_main.cpp > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log" >&2; fail "verilator build failed, see $work/build.log"; }
  echo "$hash" > "$work/build.sha256"
fi
built=$(date +%s)
echo "scan shift: built in $((built - start)) s"

# Shift
timeout 900 nice "$work/obj/scan_shift" "${lengths[@]}" | tee "$work/result.txt"
status=${PIPESTATUS[0]}
echo "scan shift: ran in $(($(date +%s) - built)) s"
# A failing chain gives 1, and anything that keeps the shift from running gives 2.
case $status in
  0) exit 0 ;;
  1) exit 1 ;;
  124) fail "simulation timed out" ;;
  *) fail "simulation ended with status $status" ;;
esac

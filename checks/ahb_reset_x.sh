#!/usr/bin/env bash
# Four-state simulation of the AHB-Lite slave's RTL in Icarus: no response output unknown after reset
set -euo pipefail

slave=${1:-rtl/oce_ahb.sv}
work=${2:-build/checks/ahb_reset_x}
bench=tb/oce_ahb_reset_x_tb.sv

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "ahb_reset_x: $tool not found"; exit 1; }
done
for source in rtl/oce_sync.sv "$slave" "$bench"; do
  [ -f "$source" ] || { echo "ahb_reset_x: no source $source"; exit 1; }
done
mkdir -p "$work"
rm -f "$work/ahb_reset_x.vvp" "$work/sim.log"

# Compile
if ! iverilog -g2012 -s oce_ahb_reset_x_tb -o "$work/ahb_reset_x.vvp" "$bench" rtl/oce_sync.sv "$slave" \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "ahb_reset_x: compile failed"
  exit 1
fi

# Simulate
if ! timeout 60 vvp -n "$work/ahb_reset_x.vvp" > "$work/sim.log" 2>&1; then
  tail -20 "$work/sim.log"
  echo "ahb_reset_x: simulation failed or timed out"
  exit 1
fi
cat "$work/sim.log"
[ "$(tail -n 1 "$work/sim.log")" = "AHB_RESET_X PASS" ]

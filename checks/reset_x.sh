#!/usr/bin/env bash
# Four-state simulation of an oce netlist in Icarus: no control output unknown after reset
set -euo pipefail

netlist=${1:?usage: checks/reset_x.sh NETLIST [WORK_DIR]}
work=${2:-build/checks/reset_x}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "reset_x: $tool not found"; exit 1; }
done
[ -f "$netlist" ] || { echo "reset_x: no netlist $netlist"; exit 1; }
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Cell models
# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells have the same
# functions under other names, so the RVT models are copied under those names.
rvt_models=(
  $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $stdcell/empty.v
)
for model in "${rvt_models[@]}"; do
  [ -f "$model" ] || { echo "reset_x: no cell model $model"; exit 1; }
done
{
  cat "${rvt_models[@]}"
  for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "${rvt_models[@]}"
  done
} > "$work/cells.v"

# Compile
# Icarus skips the models' edge-sensitive ifnone paths with a "sorry" message; every delay in
# them is zero, so nothing is lost.
if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" checks/reset_x_tb.v "$netlist" sram/*.sv \
    "$work/cells.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  echo "reset_x: compile failed"
  exit 1
fi

# Simulate
if ! timeout 900 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1; then
  tail -20 "$work/sim.log"
  echo "reset_x: simulation failed"
  exit 1
fi
cat "$work/sim.log"
grep -q "^RESET_X PASS" "$work/sim.log"

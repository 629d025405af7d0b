#!/bin/sh
# Usage: gate.sh TOP NETLIST DIR VERDICT [simulator options]
# Runs a testbench from tests/gate on a netlist with the cell, memory and PHY
# models, in DIR, and passes only when the log ends with "VERDICT PASS".
set -e
top=$1
netlist=$2
dir=$3
verdict=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

test -f "$netlist" || { echo "FAIL $top: no netlist $netlist"; exit 1; }
mkdir -p "$dir"
python3 "$root/scripts/cell_models.py" "$dir/cells.v" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" > /dev/null

# Cell timing is left out: zero delay, with 10 ps on each flop output.
start=$(date +%s)
status=0
poppy sim -nospecify --threads 4 --seed 1 -I "$dir" "$@" \
  "$dir/cells.v" "$root/tb/models/fakeram7_256x256.sv" "$root/tb/models/fakeram_256x64.sv" \
  "$root/tb/phy_feed_pkg.sv" "$root/views/serdes_rx_phy_model.sv" \
  "$netlist" "$root/tests/gate/$top.sv" --top "$top" > "$dir/$top.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -v -i 'warning' "$dir/$top.log" | grep -E "^chain |unknown |read 0x|$verdict (PASS|FAIL)|ERROR|error" | head -60
if [ $status -eq 0 ] && grep -q "^$verdict PASS" "$dir/$top.log" && ! grep -q "$verdict FAIL" "$dir/$top.log"; then
  echo "PASS $top on $netlist in $seconds s (log $dir/$top.log)"
else
  echo "FAIL $top on $netlist, exit $status, in $seconds s (log $dir/$top.log)"
  exit 1
fi

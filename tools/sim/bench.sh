#!/bin/sh
# Usage: bench.sh simulator|verilator DESIGN_JSON DIR SEED [RUN...]
# Runs the top-level testbench of DESIGN_JSON once for each of its plusargs
# entries (or for the RUN names given, such as test=resets), from a random
# start of every register and memory of the design drawn from SEED: in poppy
# with the design in two states (--two-state=random), in Verilator with its
# random reset. The core clock's period is the design's first clock, as
# sign-off gives it. Four runs go side by side, each on one thread. A run
# passes when the simulator exits 0 and its last words are BENCH PASS.
set -e
sim=$1
design=$2
dir=$3
seed=$4
shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$dir"

# Sources, top and runs from the design's JSON
python3 - "$design" "$dir" "$@" <<'EOF'
import json, sys
design, out, wanted = sys.argv[1], sys.argv[2], sys.argv[3:]
d = json.load(open(design))
bench = d["bench"]
files = d["files"] + bench["files"]
open(out + "/files.txt", "w").write("\n".join(files) + "\n")
open(out + "/top.txt", "w").write(bench["top"] + "\n")
runs = [p for p in bench["plusargs"] if not wanted or p.lstrip("+").replace(" +", ",") in wanted]
if wanted and len(runs) != len(wanted):
    sys.exit("unknown run among %s" % " ".join(wanted))
open(out + "/runs.txt", "w").write("\n".join(runs) + "\n")
open(out + "/period.txt", "w").write("%g\n" % d["clocks"][0]["period_ns"])
EOF
top=$(cat "$dir/top.txt")
period=$(cat "$dir/period.txt")
python3 "$root/scripts/cell_models.py" "$dir/cells.v" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" > /dev/null
models="$dir/cells.v $root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram_256x64.sv $root/views/serdes_rx_phy_model.sv"

# PERIOD PROBE
# The testbench has no timescale of its own. Behind the cell models it took
# their 1ns/10ps, and a half period of 0.5555 ns ran as 0.56 ns (0.556 ns in
# Verilator at 1 ps), so 1.111 ns became 1.12 ns (1.112 ns). The design and
# the testbench come ahead of the models and take 1ns/1fs from the command
# line, and a probe on the testbench's core clock prints the period run.
cat > "$dir/period_probe.sv" <<'PROBE'
`timescale 1ns/1fs
module bench_period_probe (
  input logic clk
);

  int edges = 0;
  realtime first;

  always @(posedge clk) begin
    edges++;
    if (edges == 2)
      first = $realtime;
    if (edges == 1002)
      $display("core_clk period measured %.6f ns over 1000 cycles", (($realtime - first) / 1000.0));
  end

endmodule
PROBE
echo "bind $top bench_period_probe u_period_probe (.clk(core_clk));" >> "$dir/period_probe.sv"
sources="$(cat "$dir/files.txt") $dir/period_probe.sv $models"

case $sim in
  simulator)
    command="poppy sim --threads 1 --seed $seed --timescale 1ns/1fs --two-state=random:$seed --two-state-module harissa_bde
             $sources --top $top" ;;
  verilator)
    rm -rf "$dir/obj"
    verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --build-jobs 4 --top-module "$top" -Mdir "$dir/obj" -o bench \
      $sources > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
    command="$dir/obj/bench +verilator+rand+reset+2 +verilator+seed+$seed" ;;
  *) echo "unknown simulator $sim"; exit 2 ;;
esac

# One line a run: its name, exit status and seconds
export command dir period
tr '\n' '\0' < "$dir/runs.txt" | xargs -0 -P 4 -I{} sh -c '
  name=$(echo "{}" | sed "s/^+//; s/ +/,/g")
  start=$(date +%s)
  status=0
  $command {} +period_ns=$period > "$dir/run.$name.log" 2>&1 || status=$?
  echo "$name $status $(( $(date +%s) - start ))" > "$dir/run.$name.status"'

passed=0
failed=0
while read -r run; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  read -r _ status seconds < "$dir/run.$name.status"
  log=$dir/run.$name.log
  if [ "$status" -eq 0 ] && grep -v '^-' "$log" | grep -v '^ *$' | tail -n 1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $sim seed $seed $name in $seconds s"
    passed=$((passed + 1))
  else
    echo "FAIL $sim seed $seed $name, exit $status, in $seconds s (log $log)"
    grep -E 'Assertion failed|assertion failed|Scope:|Error|error' "$log" | head -8 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done < "$dir/runs.txt"
echo "$passed passed, $failed failed"
test "$failed" -eq 0

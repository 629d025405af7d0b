#!/bin/sh
# Builds and runs the memory clock gate bench in Verilator and in the four-state
# simulator, whose command (taking sources, --top, --seed and plusargs) comes in
# SIMULATOR from tools/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit}
here=$root/tests/unit/memgate
mkdir -p "$out"
status=0

# With the argument "faults", each fault is planted in a copy of one wrapper,
# and the bench's own edge count of that wrapper's macro must fail it in both
# simulators. Each line of a fault is a separate edit, which must change the
# copy. The last two faults are invisible to the wrappers' own assertions,
# which watch the gate's output at falling edges with stable test enable.
if [ "$1" = faults ]; then
  rm -rf "$out/faults"
  faults=""
  for module in bde_sram_256x64 bde_sram_256x256; do
    while read -r name edit; do
      dir=$out/faults/$name.$module
      if [ ! -d "$dir" ]; then
        mkdir -p "$dir"
        cp "$root/rtl/bde_sram_256x64.sv" "$root/rtl/bde_sram_256x256.sv" "$dir/"
        faults="$faults $name.$module"
      fi
      sed "$edit" "$dir/$module.sv" > "$dir/edited.sv"
      if cmp -s "$dir/$module.sv" "$dir/edited.sv"; then
        echo "FAIL fault $name in $module: the edit $edit changed nothing"
        status=1
      fi
      mv "$dir/edited.sv" "$dir/$module.sv"
    done <<'EOF'
enable_high s/\.enable      (ce)/.enable      (1'b1)/
enable_from_we s/\.enable      (ce)/.enable      (we)/
test_enable_low s/\.test_enable (test_enable)/.test_enable (1'b0)/
test_enable_high s/\.test_enable (test_enable)/.test_enable (1'b1)/
macro_on_clk s/\.clk     (macro_clk)/.clk     (clk)/
test_enable_unlatched s/\.test_enable (test_enable)/.test_enable (1'b0)/
test_enable_unlatched s/\.gated_clk   (macro_clk)/.gated_clk   (gate_clk)/
test_enable_unlatched s/^  logic macro_clk;$/  logic macro_clk;\n  logic gate_clk;\n  assign macro_clk = gate_clk | (clk \& test_enable);/
EOF
  done

  for fault in $faults; do
    name=${fault%%.*}
    module=${fault#*.}
    dir=$out/faults/$fault
    instance=u_sram${module##*x}
    other=u_sram64
    [ $instance = u_sram64 ] && other=u_sram256
    RTL="$dir" OUT="$dir" sh "$0" > "$dir/result.txt" 2>&1 || true
    for sim in verilator simulator; do
      log=$dir/tb_memgate.$sim.log
      caught=""
      for check in edge_count case_edges read_data unknown_clock macro_clocked_on_access macro_clocked_in_shift; do
        if grep -q -E "$instance[ .]$check|$instance.*\.$check" "$log"; then
          caught="$caught $check"
        fi
      done
      if grep -q "^FAIL $sim" "$dir/result.txt" && grep -q "$instance edge_count" "$log" \
         && ! grep -q -E "$other (edge_count|case_edges|read_data|unknown_clock)|$other\.macro_clocked" "$log"; then
        echo "PASS $sim fails on $name in $module, caught by:$caught"
      else
        echo "FAIL $sim on $name in $module: not caught by the edge count of $instance alone (caught by:${caught:- nothing})"
        status=1
      fi
    done
  done
  exit $status
fi

rtl=${RTL:-$root/rtl}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
files="$rtl/bde_sram_256x64.sv $rtl/bde_sram_256x256.sv $root/rtl/bde_clk_gate.sv
       $root/tests/unit/periph/fakeram_256x64.sv $root/tests/unit/seq/fakeram7_256x256.sv
       $stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench=tb_memgate

# Verilator stops at the first failed assertion unless its error limit is
# raised, and the bench's own checks must still report. The simulator command
# stops at its own error limit, so a faulted run there may end early.
rm -rf "$out/$bench.obj"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
     --output-split-cfuncs 0 --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
     "$here/$bench.sv" $files > "$out/$bench.verilator.build.log" 2>&1 \
   && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100000 "$@" \
        > "$out/$bench.verilator.log" 2>&1 \
   && tail -n 5 "$out/$bench.verilator.log" | grep -q "BENCH PASS" \
   && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$out/$bench.verilator.log"; then
  echo "PASS verilator $bench: $(grep 'BENCH PASS' "$out/$bench.verilator.log")"
else
  echo "FAIL verilator $bench (see $out/$bench.verilator.log)"
  status=1
fi

if [ -z "$SIMULATOR" ]; then
  echo "no simulator command in SIMULATOR" > "$out/$bench.simulator.log"
  echo "FAIL simulator $bench: SIMULATOR is not set"
  status=1
elif $SIMULATOR "$here/$bench.sv" $files --top "$bench" --seed 3 "$@" > "$out/$bench.simulator.log" 2>&1 \
   && grep -q "BENCH PASS" "$out/$bench.simulator.log" \
   && ! grep -q -E "BENCH FAIL|Assertion failed" "$out/$bench.simulator.log"; then
  echo "PASS simulator $bench: $(grep 'BENCH PASS' "$out/$bench.simulator.log")"
else
  echo "FAIL simulator $bench (see $out/$bench.simulator.log)"
  status=1
fi

# Listed miss: with test enable high, or low, across one rising edge and no
# falling edge, the wrappers' assertions fire although the macro gets exactly
# the edges it should. That run is reported apart, and fails the script only
# when something else fails in it.
if [ $# -eq 0 ] && [ -z "$RTL" ]; then
  OUT="$out/short_shift" sh "$0" +short_shift > "$out/short_shift.txt" 2>&1 || true
  for sim in verilator simulator; do
    log=$out/short_shift/$bench.$sim.log
    errors=$(grep -c -E "%Error|^ERROR" "$log" || true)
    misses=$(grep -c -E "Assertion failed in $bench\.u_sram(64|256)\.macro_clocked_(on_access|in_shift)" "$log" || true)
    if grep -q "^PASS $sim" "$out/short_shift.txt"; then
      echo "PASS $sim $bench +short_shift: $(grep 'BENCH PASS' "$log")"
    elif grep -q "BENCH PASS" "$log" && [ "$errors" -gt 0 ] && [ "$errors" -eq "$misses" ]; then
      echo "MISS $sim $bench +short_shift: the bench's checks pass, the wrappers' assertions fail $misses times (see $log)"
    else
      echo "FAIL $sim $bench +short_shift (see $log)"
      status=1
    fi
  done
fi

exit $status

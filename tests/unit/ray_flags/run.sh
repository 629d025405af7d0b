#!/bin/sh
# Builds and runs the RAY_FLAGS unit bench in Verilator and in the four-state
# simulator, whose command (taking sources, --top, --seed and plusargs) comes in
# SIMULATOR from tools/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit}
here=$root/tests/unit/ray_flags
mkdir -p "$out"
status=0

# With the argument "faults", each fault planted in a copy of bde_axil or
# bde_out must fail the bench in both simulators.
if [ "$1" = faults ]; then
  for fault in failed_wraps:bde_axil:'s/ \&\& ray_failed_count != 16.hFFFF//' \
               saturated_wraps:bde_axil:'s/ \&\& ray_saturated_count != 16.hFFFF//' \
               count_wins:bde_axil:'s/if (!rst_n || (write_ok \&\& reg_ray_flags)) begin/if (!rst_n || (write_ok \&\& reg_ray_flags \&\& !ray_saturated)) begin/' \
               second_beat:bde_out:'s/pop \& !port_last \& port_data\[60\]/pop \& port_data[60]/'; do
    name=${fault%%:*}
    rest=${fault#*:}
    module=${rest%%:*}
    edit=${rest#*:}
    mkdir -p "$out/faults/$name"
    cp "$root/rtl/bde_axil.sv" "$root/rtl/bde_out.sv" "$out/faults/$name/"
    sed "$edit" "$root/rtl/$module.sv" > "$out/faults/$name/$module.sv"
    if cmp -s "$root/rtl/$module.sv" "$out/faults/$name/$module.sv"; then
      echo "FAIL fault $name: the edit changed nothing"
      status=1
      continue
    fi
    RTL="$out/faults/$name" OUT="$out/faults/$name" sh "$0" > "$out/faults/$name/result.txt" 2>&1 || true
    for sim in verilator simulator; do
      if grep -q "^FAIL $sim" "$out/faults/$name/result.txt" && grep -q "RAY_FLAGS" "$out/faults/$name/tb_ray_flags.$sim.log"; then
        echo "PASS $sim fails on the planted fault $name"
      else
        echo "FAIL $sim passes with the planted fault $name"
        status=1
      fi
    done
  done
  exit $status
fi

rtl=${RTL:-$root/rtl}
files="$rtl/bde_axil.sv $rtl/bde_out.sv $root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv"
bench=tb_ray_flags

# Verilator 5.046 loses a fork's join variable when it splits a long
# initial block into several functions, so the split is turned off.
rm -rf "$out/$bench.obj"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
     --output-split-cfuncs 0 --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
     "$here/$bench.sv" $files > "$out/$bench.verilator.build.log" 2>&1 \
   && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$out/$bench.verilator.log" 2>&1 \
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
   && ! grep -q "BENCH FAIL" "$out/$bench.simulator.log"; then
  echo "PASS simulator $bench: $(grep 'BENCH PASS' "$out/$bench.simulator.log")"
else
  echo "FAIL simulator $bench (see $out/$bench.simulator.log)"
  status=1
fi

exit $status

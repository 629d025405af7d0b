#!/bin/sh
# Builds and runs the peripheral unit benches in Verilator and in the four-state
# simulator, whose command (taking sources, --top, --seed and plusargs) comes in
# SIMULATOR from tools/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r3/unit}
here=$root/tests/unit/periph
# The kit's cell models: the clock gate (SEQ) and the clock mux's inverter and
# AND-OR cell (INVBUF, AO).
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$out"
status=0

# With the argument "faults", each planted fault must fire its own check.
if [ "$1" = faults ]; then
  for fault in tb_prev:read_write:read_write_apart tb_prev:early:no_access_in_sweep \
               tb_out:no_space:reserve_with_space tb_out:unreserved:beat_was_reserved \
               tb_count:take:take_when_ready tb_count:read:read_while_reading \
               tb_count:release:release_while_reading tb_count:fast_rx:fifo_far_from_full; do
    bench=${fault%%:*}
    rest=${fault#*:}
    plant=${rest%%:*}
    check=${rest#*:}
    OUT=$out/faults "$0" "$bench" "+bad=$plant" > /dev/null 2>&1 || true
    for sim in verilator simulator; do
      if grep -q "dut.$check" "$out/faults/$bench.$sim.log"; then
        echo "PASS $sim $bench +bad=$plant fires $check"
      else
        echo "FAIL $sim $bench +bad=$plant does not fire $check"
        status=1
      fi
    done
  done
  exit $status
fi

plusargs=""
for word in "$@"; do
  case $word in
    +*) plusargs="$plusargs $word" ;;
    *) benches="$benches $word" ;;
  esac
done
benches=${benches:-"tb_wrappers tb_prev tb_out tb_count tb_axil"}

for bench in $benches; do
  case $bench in
    tb_wrappers) files="$root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv $root/rtl/bde_clk_gate.sv $root/rtl/bde_clk_mux.sv $root/rtl/bde_sram_256x64.sv $here/fakeram_256x64.sv $kit" ;;
    tb_prev) files="$root/rtl/bde_prev.sv $root/rtl/bde_sram_256x64.sv $root/rtl/bde_clk_gate.sv $here/fakeram_256x64.sv $kit" ;;
    tb_out) files="$root/rtl/bde_out.sv" ;;
    tb_count) files="$root/rtl/bde_count.sv $root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv $root/rtl/bde_sram_256x64.sv $root/rtl/bde_clk_gate.sv $here/fakeram_256x64.sv $kit" ;;
    tb_axil) files="$root/rtl/bde_axil.sv $root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv" ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac

  # Verilator 5.046 loses a fork's join variable when it splits a long
  # initial block into several functions, so the split is turned off.
  rm -rf "$out/$bench.obj"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --output-split-cfuncs 0 --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
       "$here/$bench.sv" $files > "$out/$bench.verilator.build.log" 2>&1 \
     && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 $plusargs > "$out/$bench.verilator.log" 2>&1 \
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
  elif $SIMULATOR "$here/$bench.sv" $files --top "$bench" --seed 3 $plusargs > "$out/$bench.simulator.log" 2>&1 \
     && grep -q "BENCH PASS" "$out/$bench.simulator.log" \
     && ! grep -q "BENCH FAIL" "$out/$bench.simulator.log"; then
    echo "PASS simulator $bench: $(grep 'BENCH PASS' "$out/$bench.simulator.log")"
  else
    echo "FAIL simulator $bench (see $out/$bench.simulator.log)"
    status=1
  fi
done

exit $status

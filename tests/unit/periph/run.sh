#!/bin/sh
# Builds and runs the peripheral unit benches in Verilator and in the simulator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r3/unit}
here=$root/tests/unit/periph
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
benches=${*:-"tb_wrappers tb_prev tb_out tb_count tb_axil"}
mkdir -p "$out"
status=0

for bench in $benches; do
  case $bench in
    tb_wrappers) files="$root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv $root/rtl/bde_clk_gate.sv $root/rtl/bde_clk_mux.sv $root/rtl/bde_sram_256x64.sv $here/fakeram_256x64.sv $kit" ;;
    tb_prev) files="$root/rtl/bde_prev.sv $root/rtl/bde_sram_256x64.sv $here/fakeram_256x64.sv" ;;
    tb_out) files="$root/rtl/bde_out.sv" ;;
    tb_count) files="$root/rtl/bde_count.sv $root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv $root/rtl/bde_sram_256x64.sv $here/fakeram_256x64.sv" ;;
    tb_axil) files="$root/rtl/bde_axil.sv $root/rtl/bde_sync.sv $root/rtl/bde_rst_sync.sv" ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac

  rm -rf "$out/$bench.obj"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
       "$here/$bench.sv" $files > "$out/$bench.verilator.build.log" 2>&1 \
     && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 > "$out/$bench.verilator.log" 2>&1 \
     && tail -n 5 "$out/$bench.verilator.log" | grep -q "BENCH PASS" \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$out/$bench.verilator.log"; then
    echo "PASS verilator $bench: $(grep 'BENCH PASS' "$out/$bench.verilator.log")"
  else
    echo "FAIL verilator $bench (see $out/$bench.verilator.log)"
    status=1
  fi

  if poppy sim "$here/$bench.sv" $files --top "$bench" --seed 3 > "$out/$bench.poppy.log" 2>&1 \
     && grep -q "BENCH PASS" "$out/$bench.poppy.log" \
     && ! grep -q "BENCH FAIL" "$out/$bench.poppy.log"; then
    echo "PASS simulator $bench: $(grep 'BENCH PASS' "$out/$bench.poppy.log")"
  else
    echo "FAIL simulator $bench (see $out/$bench.poppy.log)"
    status=1
  fi
done

exit $status

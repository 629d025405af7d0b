#!/bin/sh
# Builds and runs the lane unit benches in Verilator and in the simulator, at both products-per-cycle settings.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r1b/unit}
here=$root/tests/unit/lane
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
arith_files="$root/rtl/bde_multiplier.sv $root/rtl/bde_booth.sv $root/rtl/bde_compressor.sv $root/rtl/bde_adder.sv"
lane_files="$root/rtl/bde_lane.sv $root/rtl/bde_exp.sv $arith_files $root/rtl/bde_clk_gate.sv $kit"
mkdir -p "$out"
python3 "$here/gen_vectors.py" "$out/vectors" "${SEED:-1}"
status=0

run() {
  name=$1
  top=$2
  vectors=$3
  parameter=$4
  shift 4
  rm -rf "$out/$name.obj"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --build-jobs 2 --top-module "$top" $parameter -Mdir "$out/$name.obj" -o "$name" \
       "$here/$top.sv" "$@" > "$out/$name.verilator.build.log" 2>&1 \
     && "$out/$name.obj/$name" +verilator+rand+reset+2 +verilator+seed+7 +vectors="$vectors" > "$out/$name.verilator.log" 2>&1 \
     && tail -n 5 "$out/$name.verilator.log" | grep -q "BENCH PASS" \
     && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$out/$name.verilator.log"; then
    echo "PASS verilator $name: $(grep 'BENCH PASS' "$out/$name.verilator.log")"
  else
    echo "FAIL verilator $name (see $out/$name.verilator.log)"
    status=1
  fi

  if poppy sim "$here/$top.sv" "$@" --top "$top" $parameter --seed 3 +vectors="$vectors" > "$out/$name.poppy.log" 2>&1 \
     && grep -q "BENCH PASS" "$out/$name.poppy.log" \
     && ! grep -q "BENCH FAIL" "$out/$name.poppy.log"; then
    echo "PASS simulator $name: $(grep 'BENCH PASS' "$out/$name.poppy.log")"
  else
    echo "FAIL simulator $name (see $out/$name.poppy.log)"
    status=1
  fi
}

run tb_exp tb_exp "$out/vectors/exp.hex" "" "$root/rtl/bde_exp.sv" $arith_files
run tb_lane_p8 tb_lane "$out/vectors/lane.hex" "-GPRODUCTS_PER_CYCLE=8" $lane_files
run tb_lane_p4 tb_lane "$out/vectors/lane.hex" "-GPRODUCTS_PER_CYCLE=4" $lane_files

exit $status

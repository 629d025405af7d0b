#!/bin/sh
# Builds and runs the lane unit benches in Verilator and in the four-state
# simulator, whose command (taking sources, --top, --seed and plusargs) comes in
# SIMULATOR from tools/. The vectors are written first by gen_vectors.py.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r1b/unit}
here=$root/tests/unit/lane
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
arithmetic="$root/rtl/bde_multiplier.sv $root/rtl/bde_booth.sv $root/rtl/bde_compressor.sv $root/rtl/bde_adder.sv"
mkdir -p "$out"
status=0

# With the argument "faults", each planted fault must fail its own check.
if [ "$1" = faults ]; then
  for fault in "tb_exp:expect:exp mismatch" "tb_lane:expect:ray 1 acc\[0\]\[0\]" "tb_lane:late:expected" \
               "tb_lane:spacing:dut.issue_spacing"; do
    bench=${fault%%:*}
    rest=${fault#*:}
    plant=${rest%%:*}
    check=${rest#*:}
    OUT=$out/faults/$plant "$0" "$bench" "+bad=$plant" > /dev/null 2>&1 || true
    for sim in verilator simulator; do
      if grep -q "$check" "$out/faults/$plant/$bench.$sim.log" && grep -q "BENCH FAIL\|Assertion failed\|assertion failed" "$out/faults/$plant/$bench.$sim.log"; then
        echo "PASS $sim $bench +bad=$plant fails on $check"
      else
        echo "FAIL $sim $bench +bad=$plant does not fail on $check"
        status=1
      fi
    done
  done
  exit $status
fi

plusargs=""
benches=""
for word in "$@"; do
  case $word in
    +*) plusargs="$plusargs $word" ;;
    *) benches="$benches $word" ;;
  esac
done
benches=${benches:-"tb_exp tb_lane tb_lane_p4"}

python3 "$here/gen_vectors.py" "$out/vectors" "${SEED:-1}"

for bench in $benches; do
  case $bench in
    tb_exp) files="$root/rtl/bde_exp.sv $arithmetic"; vectors=$out/vectors/exp.hex ;;
    tb_lane) files="$root/rtl/bde_lane.sv $root/rtl/bde_exp.sv $arithmetic $root/rtl/bde_clk_gate.sv $kit"; vectors=$out/vectors/lane.hex ;;
    tb_lane_p4) files="$here/tb_lane.sv $root/rtl/bde_lane.sv $root/rtl/bde_exp.sv $arithmetic $root/rtl/bde_clk_gate.sv $kit"; vectors=$out/vectors/lane.hex ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac

  rm -rf "$out/$bench.obj"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
       --build-jobs 2 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
       "$here/$bench.sv" $files > "$out/$bench.verilator.build.log" 2>&1 \
     && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 +vectors="$vectors" $plusargs > "$out/$bench.verilator.log" 2>&1 \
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
  elif $SIMULATOR "$here/$bench.sv" $files --top "$bench" --seed 3 +vectors="$vectors" $plusargs > "$out/$bench.simulator.log" 2>&1 \
     && grep -q "BENCH PASS" "$out/$bench.simulator.log" \
     && ! grep -q "BENCH FAIL" "$out/$bench.simulator.log"; then
    echo "PASS simulator $bench: $(grep 'BENCH PASS' "$out/$bench.simulator.log")"
  else
    echo "FAIL simulator $bench (see $out/$bench.simulator.log)"
    status=1
  fi
done

exit $status

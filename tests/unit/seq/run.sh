#!/bin/sh
# Builds and runs the sequencer bench in Verilator and in the four-state simulator, at eight and four
# products a cycle. The simulator's command (taking sources, --top, -G, --seed and plusargs) comes in
# SIMULATOR from tools/, and reports each failed assertion as "Assertion failed in SCOPE".
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r1a/unit}
here=$root/tests/unit/seq
files="$here/tb_seq.sv $root/rtl/bde_seq.sv $root/rtl/bde_cal_bank.sv $root/rtl/bde_sram_256x256.sv $root/rtl/bde_clk_gate.sv $here/fakeram7_256x256.sv $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
runs=${*:-"p8 p8_two_basis p8_late p4 p4_late"}
mkdir -p "$out"
status=0
built=""

for name in $runs; do
  case $name in
    p8) products=8; args="" ;;
    p8_two_basis) products=8; args="+two_basis" ;;
    p8_late) products=8; args="+late" ;;
    p4) products=4; args="" ;;
    p4_late) products=4; args="+late" ;;
    *) echo "unknown run $name"; exit 2 ;;
  esac

  # The late runs must end with the bench's own pass line, with the
  # sequencer's assertion firing on each pass that issued before its update
  # and with no other assertion failing.
  case $name in
    *_late) expect="update_before_next_pass" ;;
    *) expect="" ;;
  esac

  build=$out/tb_seq_p$products.obj
  case " $built " in
    *" $products "*) ;;
    *)
    built="$built $products"
    rm -rf "$build"
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      --build-jobs 2 --top-module tb_seq -GP=$products -Mdir "$build" -o tb_seq $files > "$out/p$products.verilator.build.log" 2>&1 ;;
  esac

  log=$out/$name.verilator.log
  code=0
  "$build/tb_seq" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 $args > "$log" 2>&1 || code=$?
  if tail -n 5 "$log" | grep -q "BENCH PASS" && ! grep -q "BENCH FAIL" "$log" \
     && { { [ -z "$expect" ] && [ $code -eq 0 ] && ! grep -q -E "%Error|Assertion failed" "$log"; } \
          || { [ -n "$expect" ] && grep -q "Assertion failed in tb_seq.u_seq.$expect" "$log" \
               && [ "$(grep -c 'Assertion failed' "$log")" = "$(grep -c "Assertion failed in tb_seq.u_seq.$expect" "$log")" ]; }; } \
     && { [ -n "$expect" ] || python3 "$here/check_beats.py" "$log" > "$log.model"; }; then
    echo "PASS verilator $name: $(grep 'BENCH PASS' "$log") $(cat "$log.model" 2>/dev/null)"
  else
    echo "FAIL verilator $name (see $log)"
    status=1
  fi

  log=$out/$name.simulator.log
  code=0
  if [ -z "$SIMULATOR" ]; then
    echo "no simulator command in SIMULATOR" > "$log"
    code=2
  else
    $SIMULATOR $files --top tb_seq -G P=$products --seed 3 $args > "$log" 2>&1 || code=$?
  fi
  if grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
     && { { [ -z "$expect" ] && [ $code -eq 0 ] && ! grep -q "Assertion failed" "$log"; } \
          || { [ -n "$expect" ] && grep -q "Assertion failed in tb_seq.u_seq.$expect" "$log" \
               && [ "$(grep -c 'Assertion failed' "$log")" = "$(grep -c "Assertion failed in tb_seq.u_seq.$expect" "$log")" ]; }; } \
     && { [ -n "$expect" ] || python3 "$here/check_beats.py" "$log" > "$log.model"; }; then
    echo "PASS simulator $name: $(grep 'BENCH PASS' "$log") $(cat "$log.model" 2>/dev/null)"
  else
    echo "FAIL simulator $name (see $log)"
    status=1
  fi
done

exit $status

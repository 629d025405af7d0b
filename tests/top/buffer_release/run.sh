#!/bin/sh
# Runs the buffer release bench on the whole block in Verilator and in the
# four-state simulator, whose command (taking sources, --top, --seed and
# plusargs) comes in SIMULATOR from tools/, at both core periods. With the
# argument "faults", sign-off's mutant 29 is planted in a copy of bde_count
# and must fail the bench on the dropped frame, in both simulators.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top-release}
here=$root/tests/top/buffer_release
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$out"
status=0

# Sources, with the design's RTL taken from the folder given
sources() {
  rtl=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
if not files or any(not f.startswith("rtl/") for f in files):
    sys.exit("design files outside rtl/")
print(" ".join(sys.argv[2] + f[3:] for f in files))' "$root/design.json" "$1") || exit 1
  echo "$root/tb/phy_feed_pkg.sv $here/tb_buffer_release.sv $root/views/serdes_rx_phy_model.sv" \
       "$root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram_256x64.sv $kit $rtl"
}

build() {
  rm -rf "$out/$1.obj"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD --x-assign unique --x-initial unique --build-jobs 4 \
    --top-module tb_buffer_release -Mdir "$out/$1.obj" -o bench $(sources "$2") > "$out/$1.build.log" 2>&1
}

# One run; its log is $out/NAME.SIM.PERIOD.log and its seconds go to $out/NAME.SIM.PERIOD.time.
run() {
  log=$out/$1.$2.$3.log
  start=$(date +%s)
  code=0
  case $2 in
    verilator)
      "$out/$1.obj/bench" +verilator+rand+reset+2 +verilator+seed+3 +period_ns=$3 > "$log" 2>&1 || code=$? ;;
    simulator)
      if [ -z "$SIMULATOR" ]; then
        echo "no simulator command in SIMULATOR" > "$log"
        code=2
      else
        $SIMULATOR $(sources "$4") --top tb_buffer_release --seed 3 +period_ns=$3 > "$log" 2>&1 || code=$?
      fi ;;
  esac
  echo $(( $(date +%s) - start )) > "$out/$1.$2.$3.time"
  return $code
}

passed() {
  tail -n 5 "$1" | grep -q "BENCH PASS" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$1"
}

# Sign-off's mutant 29 inverts the constant that keeps the take's write off
# the state of buffer 1 when a frame claims it, so the claim leaves buffer 1
# reading instead of filling. The release at the end of the view then frees
# buffer 1 and keeps buffer 0, and the next frame finds no free buffer.
if [ "$1" = faults ]; then
  period=1.000
  copy=$out/faults/mutant_29
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  sed -i 's/buffer_state\[b\] <= BUFFER_FILLING;/buffer_state[b] <= (b == 1) ? BUFFER_READING : BUFFER_FILLING;/' \
    "$copy/rtl/bde_count.sv"
  if cmp -s "$root/rtl/bde_count.sv" "$copy/rtl/bde_count.sv"; then
    echo "FAIL mutant_29: the edit changed nothing"
    exit 1
  fi
  if ! build faults/mutant_29 "$copy/rtl"; then
    echo "FAIL mutant_29: the build failed (see $out/faults/mutant_29.build.log)"
    exit 1
  fi
  for sim in verilator simulator; do
    code=0
    run faults/mutant_29 $sim $period "$copy/rtl" || code=$?
    log=$out/faults/mutant_29.$sim.$period.log
    fired=$(grep '^CHECK ' "$log" | sed 's/^CHECK //' | tr '\n' ';' | sed 's/;$//')
    if [ $code -eq 0 ] && passed "$log"; then
      echo "FAIL $sim mutant_29: the bench passes with the mutant (see $log)"
      status=1
    elif grep -q "^CHECK dropped failed" "$log"; then
      echo "PASS $sim mutant_29: caught ($fired) in $(cat "$out/faults/mutant_29.$sim.$period.time") s"
    else
      echo "FAIL $sim mutant_29: the bench fails, but not on the dropped frame (${fired:-no check failed}; see $log)"
      status=1
    fi
  done
  exit $status
fi

if ! build design "$root/rtl"; then
  echo "FAIL verilator: the build failed (see $out/design.build.log)"
  exit 1
fi
for period in 1.111 1.000; do
  for sim in verilator simulator; do
    code=0
    run design $sim $period "$root/rtl" || code=$?
    log=$out/design.$sim.$period.log
    if [ $code -eq 0 ] && passed "$log"; then
      echo "PASS $sim $period ns: $(grep '^second frame:' "$log"), $(grep '^results:' "$log") in $(cat "$out/design.$sim.$period.time") s"
    else
      echo "FAIL $sim $period ns, exit $code (see $log)"
      grep -E '^CHECK |^no simulator' "$log" | head -8 | sed 's/^/  /'
      status=1
    fi
  done
done
exit $status

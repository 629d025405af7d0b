#!/bin/sh
# Runs the calibration access bench on the whole block in Verilator and in the
# four-state simulator, whose command (taking sources, --top, --seed and
# plusargs) comes in SIMULATOR from tools/, at both core periods. With the
# argument "faults", every planted fault must fail the bench through its own
# checks, in both simulators at both periods.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/top-cal}
here=$root/tests/top/cal_access
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
mkdir -p "$out"
status=0

# Case from the model
python3 "$here/gen_case.py" "$out/case" > "$out/case.log" 2>&1 || { cat "$out/case.log"; exit 1; }

# Sources, with the design's RTL and the bench taken from the folders given
sources() {
  rtl=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
if not files or any(not f.startswith("rtl/") for f in files):
    sys.exit("design files outside rtl/")
print(" ".join(sys.argv[2] + f[3:] for f in files))' "$root/design.json" "$1") || exit 1
  echo "$root/tb/phy_feed_pkg.sv $2/tb_cal_access.sv $root/views/serdes_rx_phy_model.sv" \
       "$root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram_256x64.sv $kit $rtl"
}

build() {
  rm -rf "$out/$1.obj"
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD --x-assign unique --x-initial unique --build-jobs 4 \
    --top-module tb_cal_access -Mdir "$out/$1.obj" -o bench $(sources "$2" "$3") > "$out/$1.build.log" 2>&1
}

# One run of the bench built from RTL and BENCH folders on CASE; its log is
# $out/NAME.SIM.PERIOD.log and its seconds go to $out/NAME.SIM.PERIOD.time.
run() {
  log=$out/$1.$2.$3.log
  start=$(date +%s)
  code=0
  case $2 in
    verilator)
      "$out/$1.obj/bench" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 \
        +period_ns=$3 +case=$6 > "$log" 2>&1 || code=$? ;;
    simulator)
      if [ -z "$SIMULATOR" ]; then
        echo "no simulator command in SIMULATOR" > "$log"
        code=2
      else
        $SIMULATOR $(sources "$4" "$5") --top tb_cal_access --seed 5 +period_ns=$3 +case=$6 > "$log" 2>&1 || code=$?
      fi ;;
  esac
  echo $(( $(date +%s) - start )) > "$out/$1.$2.$3.time"
  return $code
}

passed() {
  tail -n 5 "$1" | grep -q "BENCH PASS" && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$1"
}

# With the argument "faults", each plant names the checks that must catch it,
# joined by "+". A plant patches a copy of the RTL or of the bench.
if [ "$1" = faults ]; then
  for fault in capture_early:"cal read" capture_late:"cal read" early_line_read:"result" \
               late_writeback:"result" early_axi_read:"result" mixed_line:"in-flight pass+write order pass" \
               ignored_strobe:"in-flight result" plan_after_ray:"in-flight plan" plan_no_writes:"in-flight plan" \
               train_reversed:"write order result" train_wrong_view:"write order pass" train_late:"write order plan"; do
    name=${fault%%:*}
    checks=${fault#*:}
    copy=$out/faults/$name
    rm -rf "$copy"
    mkdir -p "$copy/tests/top"
    cp -r "$root/rtl" "$copy/rtl"
    cp -r "$here" "$copy/tests/top/cal_access"
    if ! patch -s -p1 -d "$copy" < "$here/fault_$name.patch" > "$out/faults/$name.patch.log" 2>&1; then
      echo "FAIL $name: the patch does not apply (see $out/faults/$name.patch.log)"
      status=1
      continue
    fi
    if ! build "faults/$name" "$copy/rtl" "$copy/tests/top/cal_access"; then
      echo "FAIL $name: the build failed (see $out/faults/$name.build.log)"
      status=1
      continue
    fi
    for period in 1.111 1.000; do
      for sim in verilator simulator; do
        code=0
        run "faults/$name" $sim $period "$copy/rtl" "$copy/tests/top/cal_access" "$out/case" || code=$?
        log=$out/faults/$name.$sim.$period.log
        fired=$(grep '^CHECK ' "$log" | sed 's/^CHECK //' | tr '\n' ',' | sed 's/,$//; s/,/, /g')
        missed=$(echo "$checks" | tr '+' '\n' | while read -r check; do
                   grep -q "^CHECK $check failed" "$log" || printf '%s; ' "$check"
                 done)
        if [ $code -eq 0 ] && passed "$log"; then
          echo "FAIL $sim $period ns $name: the bench passes with the fault planted (see $log)"
          status=1
        elif [ -z "$missed" ]; then
          echo "PASS $sim $period ns $name: caught by $(echo "$checks" | sed 's/+/ and /g') (checks failed: $fired) in $(cat "$out/faults/$name.$sim.$period.time") s"
        else
          echo "FAIL $sim $period ns $name: the bench fails, but not on ${missed%; } (checks failed: ${fired:-none}; see $log)"
          status=1
        fi
      done
    done
  done
  exit $status
fi

if ! build design "$root/rtl" "$here"; then
  echo "FAIL verilator: the build failed (see $out/design.build.log)"
  exit 1
fi
for period in 1.111 1.000; do
  for sim in verilator simulator; do
    code=0
    run design $sim $period "$root/rtl" "$here" "$out/case" || code=$?
    log=$out/design.$sim.$period.log
    if [ $code -eq 0 ] && passed "$log"; then
      echo "PASS $sim $period ns: $(grep '^results:' "$log"), $(grep '^accesses:' "$log" | sed 's/^accesses: //') in $(cat "$out/design.$sim.$period.time") s"
      grep -E '^in-flight writes|^write order' "$log" | sed 's/^/  /'
    else
      echo "FAIL $sim $period ns, exit $code (see $log)"
      grep -E '^CHECK |^no simulator' "$log" | head -8 | sed 's/^/  /'
      status=1
    fi
  done
done
exit $status

#!/bin/sh
# Builds the whole block with the link start bench and runs it at both speed
# grades, in Verilator and in the four-state simulator, whose command (taking
# sources, --top, --seed and plusargs) comes in SIMULATOR from tools/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit}
here=$root/tests/unit/link_wait
bench=tb_link_wait
mkdir -p "$out"
status=0

# With the argument "faults", each fault is planted in a copy of bde_axil and
# the bench must meet each expectation of the fault in both simulators.
# RULE@GRADE asks that the grade's run fails with at least one failure of the
# rule, and !RULE@GRADE that it has none. The rules are wait (cfg settled
# below 32 ns at the PHY's pins), low (link_rst_n low below 32 ns), cycles
# (PHY_CTRL answered less than 36 core cycles after PHY_CFG or a stop) and rx
# (rx_ready outside its bounds or misread in STATUS). Each plant must change
# the copy.
if [ "$1" = faults ]; then
  while read -r name expectations edit; do
    dir=$out/faults/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    sed "$edit" "$root/rtl/bde_axil.sv" > "$dir/bde_axil.sv"
    if cmp -s "$root/rtl/bde_axil.sv" "$dir/bde_axil.sv"; then
      echo "FAIL fault $name: the edit $edit changed nothing"
      status=1
      continue
    fi
    RTL="$dir" OUT="$dir" sh "$0" > "$dir/result.txt" 2>&1 || true
    for sim in verilator simulator; do
      for expectation in $(echo "$expectations" | tr ',' ' '); do
        rule=${expectation%@*}
        grade=${expectation#*@}
        log=$dir/$bench.$grade.$sim.log
        fired=$(grep -c "^FAIL ${rule#!} " "$log" || true)
        shortest=$(sed -n 's/.*shortest wait \([0-9.]* ns\).*shortest response gap \([0-9-]*\) .*/\1, response gap \2 cycles/p' "$log" | tail -n 1)
        case $rule in
          !*) if grep -q "^BENCH" "$log" && [ "$fired" -eq 0 ]; then result=PASS; else result=FAIL; status=1; fi ;;
          *) if grep -q "^FAIL $sim $grade" "$dir/result.txt" && [ "$fired" -gt 0 ]; then result=PASS; else result=FAIL; status=1; fi ;;
        esac
        echo "$result $sim $name $expectation: $fired ${rule#!} failures, shortest wait ${shortest:-not measured}"
      done
    done
  done <<'EOF'
settle_30 wait@1g,!wait@900m,low@1g,!low@900m,cycles@1g,cycles@900m s/CFG_SETTLE = 6'd36;/CFG_SETTLE = 6'd30;/
settle_31 cycles@1g,cycles@900m s/CFG_SETTLE = 6'd36;/CFG_SETTLE = 6'd31;/
not_restarted wait@1g,wait@900m,low@1g,low@900m s/if (!rst_n || (write_ok \&\& (reg_phy_cfg || (reg_phy_ctrl \&\& !op_wdata\[0\])))) begin/if (!rst_n) begin/
stop_not_restarted low@1g,low@900m,cycles@1g,cycles@900m,!wait@1g,!wait@900m s/(reg_phy_cfg || (reg_phy_ctrl \&\& !op_wdata\[0\]))/reg_phy_cfg/
not_held wait@1g,wait@900m,low@1g,low@900m s/\& (settle_age != CFG_SETTLE);/\& 1'b0;/
answered_unstarted rx@1g,rx@900m s/end else if ((execute \&\& !link_start_held) || (cal_req \&\& cal_done)) begin/end else if (execute || (cal_req \&\& cal_done)) begin/
stop_ignored rx@1g,rx@900m s/if (reg_phy_ctrl \&\& !link_start_held) begin/if (reg_phy_ctrl \&\& op_wdata[0] \&\& !link_start_held) begin/
status_rx_ready_swapped rx@1g,rx@900m s/phy_status_sync\[4\], rx_ready,/rx_ready, phy_status_sync[4],/
EOF
  exit $status
fi

# Sources: the kit's cells, the bench, the PHY and memory models, and the
# design's files, with bde_axil taken from RTL when it is set.
rtl=${RTL:-$root/rtl}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 "$root/scripts/cell_models.py" "$out/cells.v" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" > /dev/null
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files="$out/cells.v $root/tb/phy_feed_pkg.sv $here/$bench.sv $root/views/serdes_rx_phy_model.sv
       $root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram_256x64.sv"
for file in $design; do
  case $file in
    rtl/bde_axil.sv) files="$files $rtl/bde_axil.sv" ;;
    *) files="$files $root/$file" ;;
  esac
done

# Verilator 5.046 loses a fork's join variable when it splits a long
# initial block into several functions, so the split is turned off.
rm -rf "$out/$bench.obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --output-split-cfuncs 0 --build-jobs 4 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
  $files > "$out/$bench.verilator.build.log" 2>&1 || true

for grade in 1g 900m; do
  case $grade in
    1g) period=1.000 ;;
    900m) period=1.111 ;;
  esac

  log=$out/$bench.$grade.verilator.log
  if [ -x "$out/$bench.obj/$bench" ] \
     && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 +core_period_ns=$period > "$log" 2>&1 \
     && tail -n 5 "$log" | grep -q "^BENCH PASS" \
     && ! grep -q -E "^FAIL|BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS verilator $grade: $(grep '^BENCH PASS' "$log")"
  else
    echo "FAIL verilator $grade (see $log): $(grep -E '^BENCH|%Error' "$log" | head -n 1)"
    status=1
  fi

  log=$out/$bench.$grade.simulator.log
  if [ -z "$SIMULATOR" ]; then
    echo "no simulator command in SIMULATOR" > "$log"
    echo "FAIL simulator $grade: SIMULATOR is not set"
    status=1
  elif $SIMULATOR $files --top "$bench" --seed 3 +core_period_ns=$period > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log" \
     && ! grep -q -E "^FAIL|BENCH FAIL|Assertion failed" "$log"; then
    echo "PASS simulator $grade: $(grep '^BENCH PASS' "$log")"
  else
    echo "FAIL simulator $grade (see $log): $(grep -E '^BENCH' "$log" | head -n 1)"
    status=1
  fi
done

exit $status

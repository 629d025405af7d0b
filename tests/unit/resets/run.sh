#!/bin/sh
# Builds the whole block with the port reset bench and runs it at both speed
# grades, in Verilator and in the four-state simulator, whose command (taking
# sources, --top, --seed and plusargs) comes in SIMULATOR from tools/.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/unit}
here=$root/tests/unit/resets
bench=tb_port_resets
mkdir -p "$out"
status=0

# With the argument "faults", each fault is planted in a copy of bde_axil or
# bde_out, and both grades must fail in both simulators with a failed check
# that matches the fault's pattern (after "FAIL "). The AXI faults run only
# AXI trials and the stream faults only core trials. Each plant must change
# the copy. The deeper faults move port registers one stage further down
# their reset tree, which only a reset of exactly the shortest width sees.
if [ "$1" = faults ]; then
  while read -r name module trials pattern edit; do
    dir=$out/faults/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$root/rtl/bde_axil.sv" "$root/rtl/bde_out.sv" "$dir/"
    sed "$edit" "$root/rtl/$module.sv" > "$dir/$module.sv"
    if cmp -s "$root/rtl/$module.sv" "$dir/$module.sv"; then
      echo "FAIL fault $name: the edit $edit changed nothing"
      status=1
      continue
    fi
    RTL="$dir" OUT="$dir" sh "$0" "+only=$trials" > "$dir/result.txt" 2>&1 || true
    for sim in verilator simulator; do
      for grade in 1g 900m; do
        log=$dir/$bench.$grade.$sim.log
        seen=$(grep -c -E "^FAIL $pattern" "$log" || true)
        checks=$(sed -n 's/^BENCH FAIL (\([0-9]*\) errors, \([0-9]*\) at the AXI ports, \([0-9]*\) at the stream port).*/\1 errors, in reset \2 at the AXI ports and \3 at the stream port/p' "$log")
        if grep -q "^FAIL $sim $grade" "$dir/result.txt" && [ "$seen" -gt 0 ]; then
          echo "PASS $sim $grade fails on $name: ${checks:-(no count)}, first: $(grep -m 1 -E "^FAIL $pattern" "$log" | cut -c6-)"
        else
          echo "FAIL $sim $grade passes with $name: no failed check matches $pattern"
          status=1
        fi
      done
    done
  done <<'EOF'
bvalid_ungated bde_axil axi [a-z]*_reset.*s_axil_bvalid= s/assign s_axil_bvalid = bvalid_q \& axi_rst_n_raw;/assign s_axil_bvalid = bvalid_q;/
rvalid_ungated bde_axil axi [a-z]*_reset.*s_axil_rvalid= s/assign s_axil_rvalid = rvalid_q \& axi_rst_n_raw;/assign s_axil_rvalid = rvalid_q;/
rvalid_on_tree bde_axil axi [a-z]*_reset.*s_axil_rvalid= s/assign s_axil_rvalid = rvalid_q \& axi_rst_n_raw;/assign s_axil_rvalid = rvalid_q \& axi_rst_n;/
awready_ungated bde_axil axi [a-z]*_reset.*s_axil_awready= s/assign s_axil_awready = awready_q \& axi_rst_n_raw;/assign s_axil_awready = awready_q;/
tvalid_ungated bde_out core [a-z]*_reset.*m_axis_res_tvalid= s/assign m_axis_res_tvalid = port_valid \& rst_n_raw;/assign m_axis_res_tvalid = port_valid;/
tvalid_on_tree bde_out core [a-z]*_reset.*m_axis_res_tvalid= s/assign m_axis_res_tvalid = port_valid \& rst_n_raw;/assign m_axis_res_tvalid = port_valid \& rst_n;/
ready_deeper bde_axil shortest_axi shortest_after_axi_reset s/^  \/\/ HAND-OVER, AXI SIDE$/  logic axi_rst_n_late;\n  always_ff @(posedge axi_clk) axi_rst_n_late <= axi_rst_n;\n\n&/;/assign abandon = /,/awready_q <= 1'b0;/s/if (!axi_rst_n)/if (!axi_rst_n_late)/
valid_deeper bde_axil shortest_axi shortest_after_axi_reset s/^  \/\/ HAND-OVER, AXI SIDE$/  logic axi_rst_n_late;\n  always_ff @(posedge axi_clk) axi_rst_n_late <= axi_rst_n;\n\n&/;/request_write <= start_write;/,/bvalid_q <= 1'b0;/s/if (!axi_rst_n)/if (!axi_rst_n_late)/
tvalid_deeper bde_out shortest_core shortest_after_core_reset s/^  assign pop = port_valid \& m_axis_res_tready;$/  logic rst_n_late;\n  always_ff @(posedge clk) rst_n_late <= rst_n;\n\n&/;/assign pop = /,/port_last <= 1'b0;/s/if (!rst_n)/if (!rst_n_late)/
EOF
  exit $status
fi

# Sources: the kit's cells, the bench, the PHY and memory models, and the
# design's files, with bde_axil and bde_out taken from RTL when it is set.
rtl=${RTL:-$root/rtl}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 "$root/scripts/cell_models.py" "$out/cells.v" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" > /dev/null
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
files="$out/cells.v $root/tb/phy_feed_pkg.sv $here/$bench.sv $root/views/serdes_rx_phy_model.sv
       $root/tb/models/fakeram7_256x256.sv $root/tb/models/fakeram_256x64.sv"
for file in $design; do
  case $file in
    rtl/bde_axil.sv | rtl/bde_out.sv) files="$files $rtl/${file#rtl/}" ;;
    *) files="$files $root/$file" ;;
  esac
done

# Verilator 5.046 loses a fork's join variable when it splits a long
# initial block into several functions, so the split is turned off. Its
# error limit is raised so that a failing run still reports its figures.
rm -rf "$out/$bench.obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
  --output-split-cfuncs 0 --build-jobs 4 --top-module "$bench" -Mdir "$out/$bench.obj" -o "$bench" \
  $files > "$out/$bench.verilator.build.log" 2>&1 || true

for grade in 1g 900m; do
  case $grade in
    1g) period=1.000 ;;
    900m) period=1.111 ;;
  esac
  plusargs="+core_period_ns=$period +cases=$root/tests/cases $*"

  log=$out/$bench.$grade.verilator.log
  if [ -x "$out/$bench.obj/$bench" ] \
     && "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 +seed=7 $plusargs > "$log" 2>&1 \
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
  elif $SIMULATOR $files --top "$bench" --seed 3 +seed=3 $plusargs > "$log" 2>&1 \
     && grep -q "^BENCH PASS" "$log" \
     && ! grep -q -E "^FAIL|BENCH FAIL|Assertion failed" "$log"; then
    echo "PASS simulator $grade: $(grep '^BENCH PASS' "$log")"
  else
    echo "FAIL simulator $grade (see $log): $(grep -E '^BENCH' "$log" | head -n 1)"
    status=1
  fi
done

# Resets shorter than the shortest (none or one rising edge of their
# clock) are outside the specification. Every ready and valid must still be
# low while they last, and anything else fails the script. What they show
# after the reset is printed, and fails nothing.
if [ $# -eq 0 ] && [ -z "$RTL" ]; then
  for grade in 1g 900m; do
    case $grade in
      1g) period=1.000 ;;
      900m) period=1.111 ;;
    esac
    plusargs="+core_period_ns=$period +cases=$root/tests/cases +only=short"
    for sim in verilator simulator; do
      log=$out/$bench.short.$grade.$sim.log
      if [ $sim = verilator ] && [ -x "$out/$bench.obj/$bench" ]; then
        "$out/$bench.obj/$bench" +verilator+rand+reset+2 +verilator+seed+7 +verilator+error+limit+100 +seed=7 $plusargs > "$log" 2>&1 || true
      elif [ $sim = simulator ] && [ -n "$SIMULATOR" ]; then
        $SIMULATOR $files --top "$bench" --seed 3 +seed=3 $plusargs > "$log" 2>&1 || true
      else
        echo "not run" > "$log"
      fi
      if grep -q "^BENCH PASS" "$log" && ! grep -q -E "^FAIL|BENCH FAIL|%Error|Assertion failed" "$log" \
         && [ "$(grep -c '^OUTSIDE SPEC' "$log")" -eq 2 ]; then
        echo "PASS $sim $grade short resets: every ready and valid low while they last"
        grep "^OUTSIDE SPEC" "$log" | sed "s/^\(OUTSIDE SPEC reset of [0-9]* rising edges*\):/\1 ($sim $grade):/"
      else
        echo "FAIL $sim $grade short resets (see $log): $(grep -E '^FAIL|^BENCH|%Error' "$log" | head -n 1)"
        status=1
      fi
    done
  done
fi

exit $status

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
# bde_out, and both grades must fail in both simulators with the output named
# by the fault seen high during its reset. The AXI faults run only the AXI
# trials and the stream faults only the core trials. Each plant must change
# the copy.
if [ "$1" = faults ]; then
  while read -r name module trials output edit; do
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
        seen=$(grep -c "^FAIL [a-z]*_reset .*$output=" "$log" || true)
        checks=$(sed -n 's/^BENCH FAIL ([0-9]* errors, \([0-9]*\) at the AXI ports, \([0-9]*\) at the stream port).*/AXI ports \1, stream port \2/p' "$log")
        if grep -q "^FAIL $sim $grade" "$dir/result.txt" && [ "$seen" -gt 0 ]; then
          echo "PASS $sim $grade fails on $name: failed checks in reset at the ${checks:-(no count)}, first: $(grep -m 1 "^FAIL [a-z]*_reset .*$output=" "$log" | cut -c6-)"
        else
          echo "FAIL $sim $grade passes with $name: $output not seen in reset"
          status=1
        fi
      done
    done
  done <<'EOF'
bvalid_ungated bde_axil axi s_axil_bvalid s/assign s_axil_bvalid = bvalid_q \& axi_rst_n_raw;/assign s_axil_bvalid = bvalid_q;/
rvalid_ungated bde_axil axi s_axil_rvalid s/assign s_axil_rvalid = rvalid_q \& axi_rst_n_raw;/assign s_axil_rvalid = rvalid_q;/
rvalid_on_tree bde_axil axi s_axil_rvalid s/assign s_axil_rvalid = rvalid_q \& axi_rst_n_raw;/assign s_axil_rvalid = rvalid_q \& axi_rst_n;/
awready_ungated bde_axil axi s_axil_awready s/assign s_axil_awready = awready_q \& axi_rst_n_raw;/assign s_axil_awready = awready_q;/
tvalid_ungated bde_out core m_axis_res_tvalid s/assign m_axis_res_tvalid = port_valid \& rst_n_raw;/assign m_axis_res_tvalid = port_valid;/
tvalid_on_tree bde_out core m_axis_res_tvalid s/assign m_axis_res_tvalid = port_valid \& rst_n_raw;/assign m_axis_res_tvalid = port_valid \& rst_n;/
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

# Listed miss: a reset that spans fewer than two rising edges of its clock
# keeps every ready and valid low while it lasts, but the registers behind the
# gates are cleared only at the second edge. A response or beat from before
# such a reset can then show after it, and an AXI access taken in the first
# cycle after it can be lost. No shortest reset is given for the ports. This
# run fails the script only when a check other than those after the reset
# fails.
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
      misses=$(grep -c "^FAIL short_after_" "$log" || true)
      others=$(grep -v "^FAIL short_after_" "$log" | grep -c -E "^FAIL|%Error|Assertion failed" || true)
      if ! grep -q "^BENCH" "$log" || [ "$others" -gt 0 ]; then
        echo "FAIL $sim $grade short resets (see $log)"
        status=1
      elif [ "$misses" -gt 0 ]; then
        echo "MISS $sim $grade short resets: $misses failures after the reset, first: $(grep -m 1 '^FAIL short_after_' "$log" | cut -c6-)"
      else
        echo "PASS $sim $grade short resets: $(grep '^BENCH PASS' "$log")"
      fi
    done
  done
fi

exit $status

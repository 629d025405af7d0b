#!/bin/sh
# Proves sign-off's surviving mutant 19 (u_prev.macro_we[0] stuck at 1)
# equivalent to the design at the block's ports, with SymbiYosys: at u_prev's
# ports under a port rule, and the rule in the block. The mutant and each
# planted fault are made from the RTL here by one sed edit. With the argument
# "fails", every planted fault must give a counterexample, or fail to prove
# where none is in reach.
#
# What the proofs take as given: each memory acts exactly at the clock edges
# at which its request ce is high (the wrappers' own assertions and the
# memory gate bench check that), and a read returns the word as it was before
# a write to it in the same cycle, as the memory's model does. The block runs
# in functional mode (scan_en and scan_mode low), from a core reset held for
# three core cycles. The AXI, count and result units are cut loose, so that
# run, count_ready and out_space may do anything. The sequencer takes the read
# data only two cycles after its read, which the block proof checks, and
# nothing else reads it.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/mutants
out=${OUT:-$root/build/proofs}
limit=${PROOF_TIMEOUT:-900}
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
mkdir -p "$out"
status=0

# MUTANTS
# mutate SOURCE MODULE NEW_MODULE EDIT OUTPUT: the edit must change exactly
# one line besides the module name.
mutate() {
  sed -e "s/^module $2 (/module $3 (/" -e "$4" "$root/rtl/$1" > "$5"
  changed=$(diff "$root/rtl/$1" "$5" | grep -c '^>' || true)
  expected=2
  if [ "$2" = "$3" ]; then
    expected=1
  fi
  if [ "$changed" -ne "$expected" ]; then
    echo "FAIL edit of $1: $changed lines changed, $expected expected ($4)"
    return 1
  fi
}

# JOBS
# job NAME WANT: runs NAME/job.sby and compares its verdict with WANT, which
# is PASS (proved), FAIL (a counterexample) or NOPASS (not proved, for a fault
# whose counterexample lies deeper than the search). A time-out or an error
# is never a pass.
job() {
  start=$(date +%s)
  rm -rf "$out/$1/job"
  result=0
  sby -f "$out/$1/job.sby" > "$out/$1/sby.log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/$1/sby.log" | tail -n 1)
  step=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$out/$1/sby.log" | head -n 1)
  case $verdict in
    PASS) detail="proved by $(grep -q 'successful proof by k-induction' "$out/$1/sby.log" && echo k-induction || echo "the engine")" ;;
    FAIL) detail="counterexample${step:+ at step $step}, trace in $out/$1/job/engine_0" ;;
    UNKNOWN) detail="not proved: the base case holds and the induction step fails" ;;
    *) detail="last line: $(tail -n 1 "$out/$1/sby.log")" ;;
  esac
  case $2:$verdict:$result in
    PASS:PASS:0|FAIL:FAIL:2|NOPASS:FAIL:2|NOPASS:UNKNOWN:4)
      echo "PASS $1: $detail, in $seconds s" ;;
    *)
      echo "FAIL $1: wanted $2, got ${verdict:-no verdict} (exit $result) in $seconds s: $detail (log $out/$1/sby.log)"
      status=1 ;;
  esac
}

# prev_unit NAME WANT MODE STORE_EDIT [RULE_EDIT]: bde_prev beside a copy with
# STORE_EDIT, on one port rule, with one word of each memory modelled.
prev_unit() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  mutate bde_prev.sv bde_prev bde_prev_mutant "$4" "$dir/bde_prev_mutant.sv" || { status=1; return; }
  sed -e "${5:-}" "$here/prev_rule.sv" > "$dir/prev_rule.sv"
  if [ -n "${5:-}" ] && cmp -s "$here/prev_rule.sv" "$dir/prev_rule.sv"; then
    echo "FAIL edit of prev_rule.sv changed nothing ($5)"
    status=1
    return
  fi
  case $3 in
    prove) options="mode prove
depth 4"; engine="smtbmc yices"; defines="" ;;
    bmc) options="mode bmc
depth 300"; engine="abc bmc3"; defines="-DPORTS_ONLY" ;;
  esac
  cat > "$dir/job.sby" <<EOF
[options]
$options
timeout $limit

[engines]
$engine

[script]
read_slang --top prev_unit --single-unit --ignore-assertions bde_prev.sv bde_prev_mutant.sv sram_256x64_word.sv prev_rule.sv prev_unit.sv
read_verilog -formal $defines prev_unit_top.v
prep -top prev_unit_top

[files]
$root/rtl/bde_prev.sv
$dir/bde_prev_mutant.sv
$here/sram_256x64_word.sv
$dir/prev_rule.sv
$here/prev_unit.sv
$here/prev_unit_top.v
EOF
  job "$1" "$2"
}

# prev_context NAME WANT MODE [SEQ_EDIT]: the block keeps the port rule at
# u_prev. The clock gates of the lane become enables of the core clock.
prev_context() {
  dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  for file in $design; do
    cp "$root/$file" "$dir/rtl/"
  done
  if [ -n "${4:-}" ]; then
    mutate bde_seq.sv bde_seq bde_seq "$4" "$dir/rtl/bde_seq.sv" || { status=1; return; }
  fi
  case $3 in
    prove) options="mode prove
depth 50"; engine="smtbmc yices"; defines="" ;;
    bmc) options="mode bmc
depth 300"; engine="abc bmc3"; defines="-DPORTS_ONLY" ;;
  esac
  cat > "$dir/job.sby" <<EOF
[options]
$options
timeout $limit

[engines]
$engine

[script]
read_slang --top prev_context --single-unit --ignore-assertions kit_cells.sv $(for file in $design; do basename "$file"; done | tr '\n' ' ') prev_rule.sv prev_context.sv
cutpoint -blackbox
cutpoint prev_context/w:dut.run prev_context/w:dut.count_ready prev_context/w:dut.out_space
read_verilog -formal $defines prev_context_top.v
prep -top prev_context_top
flatten
formalff -declockgate

[files]
$here/kit_cells.sv
$(for file in $design; do echo "$dir/rtl/$(basename "$file")"; done)
$here/prev_rule.sv
$here/prev_context.sv
$here/prev_context_top.v
EOF
  job "$1" "$2"
}

# The flop's output stuck at 1 reaches its one reader, the memory's we pin.
MUTANT_19="s/\.we          (macro_we\[0\]),/.we          (1'b1),/"

# PLANTED FAULTS
# Each must not prove: u_prev.macro_we[0] stuck at 0; mutant 19 where the
# rule lets a word be read again before it is written, which shows the
# mutant at u_prev's own ports; the sequencer opening a view before the sweep
# ends; and the sequencer writing the first ray's result to half 1, which
# breaks the rule only at the next view, past the search's reach.
if [ "${1:-}" = fails ]; then
  prev_unit fault_prev_we0_low FAIL bmc "s/\.we          (macro_we\[0\]),/.we          (1'b0),/"
  prev_unit fault_prev_reread FAIL bmc "$MUTANT_19" '/|| (prev_rd_en \&\& prev_rd_word == word \&\& read_not_rewritten)/d; s/(!prev_ready \&\& (prev_rd_en || prev_wr_en))$/(!prev_ready \&\& (prev_rd_en || prev_wr_en)));/'
  prev_context fault_context_early_view FAIL bmc "s/assign count_take = !view_open \& !fetch_busy \& run \& prev_ready \& count_ready;/assign count_take = !view_open \& !fetch_busy \& run \& count_ready;/"
  prev_context fault_context_half NOPASS prove "s/prev_wr_half <= update_ray;/prev_wr_half <= 1'b1;/"
  exit $status
fi

# PROOFS
# Mutant 19 at u_prev's ports under the port rule, and the rule in the block.
prev_unit mutant_19_unit PASS prove "$MUTANT_19"
prev_context mutant_19_context PASS prove
exit $status

#!/bin/sh
# Builds and runs the loop datapath bench in Verilator and in the four-state
# simulator, whose command (taking sources, --top, --seed and plusargs) comes in
# SIMULATOR from tools/. Both run the committed vectors, a fresh set from gen_vectors.py
# and the three-basis passes of the numerics test's cases.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r2/unit}
here=$root/tests/unit/loop
count=${COUNT:-5000}
seed=${SEED:-2}
mkdir -p "$out"
cd "$root"
status=0

python3 "$here/gen_vectors.py" --count "$count" --seed "$seed" --out "$out/fresh.hex" > "$out/fresh.tally"
python3 "$here/gen_vectors.py" --numerics "${NUMERICS_PIXELS:-96}" --seed "$seed" --out "$out/numerics.hex" > "$out/numerics.tally"

rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique \
  --build-jobs 2 --top-module tb_loop -Mdir "$out/obj" -f "$here/files.f" > "$out/build.log" 2>&1 || true

for set in committed fresh numerics; do
  if [ "$set" = committed ]; then
    vectors=$here/vectors.hex
  else
    vectors=$out/$set.hex
  fi

  log=$out/$set.verilator.log
  if [ -x "$out/obj/Vtb_loop" ] \
     && "$out/obj/Vtb_loop" +verilator+rand+reset+2 +vectors="$vectors" +seed="$seed" > "$log" 2>&1 \
     && grep -q "^LOOP PASS" "$log" \
     && ! grep -q -E "ERROR|%Error|Assertion failed" "$log"; then
    echo "PASS verilator $set: $(grep '^LOOP vectors' "$log")"
  else
    echo "FAIL verilator $set (see $log)"
    status=1
  fi

  log=$out/$set.simulator.log
  if [ -z "$SIMULATOR" ]; then
    echo "no simulator command in SIMULATOR" > "$log"
    echo "FAIL simulator $set: SIMULATOR is not set"
    status=1
  elif $SIMULATOR -f "$here/files.f" --top tb_loop --seed "$seed" +vectors="$vectors" > "$log" 2>&1 \
     && grep -q "^LOOP PASS" "$log" \
     && ! grep -q -E "ERROR|FATAL" "$log"; then
    echo "PASS simulator $set: $(grep '^LOOP vectors' "$log")"
  else
    echo "FAIL simulator $set (see $log)"
    status=1
  fi
done

exit $status

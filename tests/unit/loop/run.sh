#!/bin/sh
# Builds the loop datapath bench in Verilator and runs it on the committed vectors and on a fresh set.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/r2/unit}
here=$root/tests/unit/loop
count=${COUNT:-5000}
seed=${SEED:-2}
mkdir -p "$out"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique \
  --build-jobs 2 --top-module tb_loop -Mdir "$out/obj" -f "$here/files.f" > "$out/build.log" 2>&1

"$out/obj/Vtb_loop" +verilator+rand+reset+2 +vectors="$here/vectors.hex" +seed=1 > "$out/committed.log" 2>&1 || true
python3 "$here/gen_vectors.py" --count "$count" --seed "$seed" --out "$out/fresh.hex" > "$out/fresh.tally"
"$out/obj/Vtb_loop" +verilator+rand+reset+2 +vectors="$out/fresh.hex" +seed="$seed" > "$out/fresh.log" 2>&1 || true

status=0
for log in committed fresh; do
  if grep -q "^LOOP PASS" "$out/$log.log" && ! grep -q -E "ERROR|%Error|Assertion failed" "$out/$log.log"; then
    echo "PASS $log: $(grep '^LOOP vectors' "$out/$log.log")"
  else
    echo "FAIL $log (see $out/$log.log)"
    status=1
  fi
done
exit $status

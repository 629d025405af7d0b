#!/bin/sh
# Usage: unit.sh SOURCES... --top TOP --seed N [-G NAME=VALUE] [+plusargs]
# Runs a unit bench in the four-state simulator and keeps its exit status. Each
# failed assertion is repeated on a line of its own, "Assertion failed in SCOPE",
# so that the benches' scripts need not read the simulator's own messages.
log=$(mktemp)
status=0
poppy sim --stop-after-errors 100 "$@" > "$log" 2>&1 || status=$?
awk '/AssertFail/ { failed = 1 }
     { print }
     failed && /Scope:/ { scope = $0; sub(/.*Scope: */, "", scope); print "Assertion failed in " scope; failed = 0 }' "$log"
rm -f "$log"
exit $status

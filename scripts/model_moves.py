#!/usr/bin/env python3
"""How the timing models of a changed block moved against those of its release.

Usage: model_moves.py RELEASE_LOG CHANGED_LOG [CORNER]

Each log is the port table that scripts/check_model.tcl writes (make
check-views, model_check_CORNER.log): a port's setup and hold slack in a test
top, flat and through the model. The script compares the model's columns of
the two logs port by port and prints the largest move of setup and of hold,
the ports that moved by more than 1 ps, and the count of ports compared. It
fails on a port that one log has and the other lacks, on a line it cannot
read and on a log with no port.
"""
import re
import sys


def read(path):
    ports = {}
    for line in open(path):
        line = line.rstrip("\n")
        if not re.match(r"^[a-z_]+(\[\d+\])?\s", line) or line.startswith("PASS MODEL") or line.startswith("FAIL MODEL") or "clock, timed through" in line:
            continue
        fields = line.split()
        if fields[-2:-1] == ["unloaded"]:
            fields = fields[:-2] + fields[-1:]
        if fields[-1] not in ("PASS", "FAIL"):
            sys.exit(f"{path}: line not understood: {line}")
        values = fields[1:-1]
        # setup flat, setup model, setup diff, hold flat, hold model, hold diff;
        # an untimed side reads INF INF with no difference.
        sides = []
        rest = values
        for _ in range(2):
            if rest[:2] == ["INF", "INF"]:
                sides.append(None)
                rest = rest[2:]
            elif len(rest) >= 3:
                sides.append(float(rest[1]))
                rest = rest[3:]
            else:
                sys.exit(f"{path}: line not understood: {line}")
        if rest:
            sys.exit(f"{path}: line not understood: {line}")
        setup, hold = sides
        ports[fields[0]] = (setup, hold)
    if not ports:
        sys.exit(f"{path}: no port")
    return ports


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    release, changed = read(sys.argv[1]), read(sys.argv[2])
    corner = sys.argv[3] if len(sys.argv) == 4 else ""
    if set(release) != set(changed):
        sys.exit(f"ports differ: {sorted(set(release) ^ set(changed))[:5]}")
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    moved = []
    for port in sorted(release):
        for i, side in enumerate(("setup", "hold")):
            a, b = release[port][i], changed[port][i]
            if (a is None) != (b is None):
                sys.exit(f"{port}: {side} timed in one model only")
            if a is None:
                continue
            move = b - a
            if abs(move) > abs(worst[side][0]):
                worst[side] = (move, port)
            if abs(move) > 1.0:
                moved.append(f"{port} {side} {move:+.2f}")
    print(f"MODEL MOVES {corner}: {len(release)} ports; largest setup move {worst['setup'][0]:+.2f} ps "
          f"({worst['setup'][1]}), largest hold move {worst['hold'][0]:+.2f} ps ({worst['hold'][1]}); "
          f"{len(moved)} moves over 1 ps")
    for line in moved:
        print("  " + line)


if __name__ == "__main__":
    main()

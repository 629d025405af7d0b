#!/usr/bin/env python3
"""Sign-off's power figure by group, from its table of every instance.

Usage: power_groups.py INSTANCES_TSV LIMITS_TOML

Groups: the memories' clock gates and branch buffers, the spare cells (named
spare_), fill, taps and decaps, the other standard cells, each memory size and the PHY. The stated power of [power] macro_mw in
the limits is added to each instance of a listed cell, as sign-off adds it.
Prints one row a group in mW and fails on a line it cannot read or a table
with no memory.
"""
import re
import sys
import tomllib


def group_of(instance, cell):
    if cell.startswith("fakeram") or cell.startswith("serdes"):
        return cell
    if cell.startswith("ICG") and ".u_macro_gate." in instance:
        return "memory clock gates"
    if instance.startswith("memory_clock_buffer_"):
        return "memory branch buffers"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill, taps and decaps"
    return "standard cells"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    stated = tomllib.load(open(sys.argv[2], "rb")).get("power", {}).get("macro_mw", {})
    groups = {}
    with open(sys.argv[1]) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{sys.argv[1]}: header not understood: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                sys.exit(f"{sys.argv[1]}:{number}: line not understood")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            row = groups.setdefault(group_of(instance, cell), [0, 0.0, 0.0, 0.0, 0.0])
            row[0] += 1
            row[1] += internal
            row[2] += switching
            row[3] += leakage
            row[4] += stated.get(cell, 0.0)
    if not any(name.startswith("fakeram") for name in groups):
        sys.exit(f"{sys.argv[1]}: no memory in the table")
    order = ["standard cells", "spare cells", "fill, taps and decaps", "memory clock gates", "memory branch buffers"]
    order += sorted(name for name in groups if name not in order)
    total = [0, 0.0, 0.0, 0.0, 0.0]
    print(f"{'group':24s} {'instances':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'stated':>7s} {'in figure':>9s}")
    for name in order:
        if name not in groups:
            continue
        count, internal, switching, leakage, extra = groups[name]
        total = [a + b for a, b in zip(total, groups[name])]
        print(f"{name:24s} {count:9d} {internal:9.2f} {switching:9.2f} {leakage:9.2f} {extra:7.1f} {internal + switching + leakage + extra:9.2f}")
    count, internal, switching, leakage, extra = total
    print(f"{'total':24s} {count:9d} {internal:9.2f} {switching:9.2f} {leakage:9.2f} {extra:7.1f} {internal + switching + leakage + extra:9.2f}")


main()

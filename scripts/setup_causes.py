#!/usr/bin/env python3
"""Sorts the failing setup endpoints of a timing report (the timer's JSON) by unit and by cause."""

import argparse
import json
import sys
from collections import defaultdict

CAUSES = ["port budget", "memory access", "clock lead or skew", "wire across the field", "logic depth"]


def unit_of(name):
    if "/" not in name:
        return "port"
    instance = name.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


def describe(check, wire_share, reach_um):
    source = check["source_path"]
    if not source:
        raise ValueError(f"path to {check['endpoint']} has no pins")
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cells = 0
    cell_s = 0.0
    wire_s = 0.0
    wire_um = 0.0
    repeater_s = 0.0
    for before, after in zip(source, source[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] == before["instance"]:
            cell_s += step
            cells += 1
            if after["cell"].startswith(("BUF", "INV", "HB")):
                repeater_s += step
        else:
            wire_s += step
            wire_um += (abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])) * 1e6
    first, last = source[0], source[-1]
    reach = (abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])) * 1e6
    slack = check["slack"]
    skew = launch - capture - check.get("crpr", 0.0)
    memory = any(point["cell"].startswith("fakeram") for point in source)
    ports = "/" not in check["startpoint"] or "/" not in check["endpoint"]
    data = cell_s + wire_s
    if ports:
        cause = "port budget"
    elif memory:
        cause = "memory access"
    elif skew > 20e-12 and slack + skew >= 0:
        cause = "clock lead or skew"
    elif data > 0 and (wire_s + repeater_s) / data >= wire_share and reach >= reach_um:
        cause = "wire across the field"
    else:
        cause = "logic depth"
    return {
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "slack_ps": slack * 1e12,
        "start_unit": unit_of(check["startpoint"]),
        "end_unit": unit_of(check["endpoint"]),
        "launch_ps": launch * 1e12,
        "capture_ps": capture * 1e12,
        "skew_ps": skew * 1e12,
        "cells": cells,
        "cell_ps": cell_s * 1e12,
        "wire_ps": wire_s * 1e12,
        "repeater_ps": repeater_s * 1e12,
        "wire_um": wire_um,
        "reach_um": reach,
        "cause": cause,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format json of the failing endpoints")
    parser.add_argument("--wire-share", type=float, default=0.25, help="share of the data path's delay in wires, buffers and inverters that makes it a wire path")
    parser.add_argument("--reach", type=float, default=100.0, help="start to end distance in um that makes it a wire path")
    parser.add_argument("--table", help="write one line for each endpoint here")
    args = parser.parse_args()

    with open(args.report) as handle:
        checks = json.load(handle)["checks"]
    rows = [describe(check, args.wire_share, args.reach) for check in checks]
    if any(row["slack_ps"] > 0 for row in rows):
        sys.exit("the report holds a path that meets setup: it must list the failing endpoints alone")

    if args.table:
        with open(args.table, "w") as handle:
            keys = list(rows[0]) if rows else []
            handle.write("\t".join(keys) + "\n")
            for row in sorted(rows, key=lambda row: row["slack_ps"]):
                handle.write("\t".join(f"{row[key]:.1f}" if isinstance(row[key], float) else str(row[key]) for key in keys) + "\n")

    print(f"{len(rows)} failing endpoints, {sum(row['slack_ps'] for row in rows):.1f} ps in all")
    print()
    print(f"{'unit (end)':<12} {'cause':<22} {'endpoints':>9} {'worst ps':>9} {'total ps':>9} {'cells':>7} {'wire ps':>8} {'repeat ps':>9} {'skew ps':>8} {'reach um':>9}")
    groups = defaultdict(list)
    for row in rows:
        groups[(row["end_unit"], row["cause"])].append(row)
    for (unit, cause), members in sorted(groups.items(), key=lambda item: min(row["slack_ps"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack_ps"])
        print(f"{unit:<12} {cause:<22} {len(members):>9} {worst['slack_ps']:>9.1f} {sum(row['slack_ps'] for row in members):>9.1f} "
              f"{worst['cells']:>7} {worst['wire_ps']:>8.1f} {worst['repeater_ps']:>9.1f} {worst['skew_ps']:>8.1f} {worst['reach_um']:>9.1f}")
    print()
    print(f"{'cause':<22} {'endpoints':>9} {'worst ps':>9}")
    for cause in CAUSES:
        members = [row for row in rows if row["cause"] == cause]
        worst = min((row["slack_ps"] for row in members), default=0.0)
        print(f"{cause:<22} {len(members):>9} {worst:>9.1f}")


if __name__ == "__main__":
    main()

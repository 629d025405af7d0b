#!/usr/bin/env python3
"""The except list of an ECO configuration's [frozen] table, from the ECO stage's report.

Usage: eco_except.py REPORT CONFIG [--check]

REPORT is the insertion stage's eco_insert.txt: one line 'flop NAME clock ...'
for each new flop and one line 'removed NAME' for each start cell that the
stage removed. CONFIG is the sign-off configuration, whose except list stands
between the lines '# EXCEPT BEGIN' and '# EXCEPT END'. The new flops are given
as the register names of the patched RTL with a trailing '*' (the netlist adds
a suffix for the flop kind), the removed cells one by one.

Without --check the block is written into CONFIG. With --check nothing is
written, and the script fails when the block in CONFIG differs from the
report's, or when the report has no flop or no removal line or a line that it
cannot read.
"""
import os
import re
import sys

BEGIN = "# EXCEPT BEGIN"
END = "# EXCEPT END"


def read_report(path):
    flops, removed = [], []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        m = re.match(r"flop (\S+) clock (\S+) ahead of (\S+) at [0-9.]+ um$", line)
        if m:
            name = m.group(1).replace("\\", "")
            # The flop's register name without the netlist's kind suffix.
            base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
            base = re.sub(r"\[[0-9]+\]$", "", base)
            if base + "*" not in flops:
                flops.append(base + "*")
            continue
        m = re.match(r"removed (\S+)$", line)
        if m:
            removed.append(m.group(1).replace("\\", ""))
            continue
        if re.match(r"(added \S+|removed \d+ start cells|fill: |fill removed \S+$|reused name )", line):
            continue
        sys.exit(f"{path}:{number}: line not understood: {line}")
    if not flops or not removed:
        sys.exit(f"{path}: no new flop or no removed cell listed")
    return flops, sorted(removed)


def block(flops, removed, report):
    lines = [BEGIN + f" (written by scripts/eco_except.py from {report}; do not edit)",
             "except = [",
             "  # New clock sinks: the registers that the patched RTL adds, each on an existing leaf."]
    lines += [f'  "{name}",' for name in flops]
    lines.append(f"  # The {len(removed)} start cells that drove only logic that the patched netlist replaces.")
    for i in range(0, len(removed), 6):
        lines.append("  " + " ".join(f'"{name}",' for name in removed[i:i + 6]))
    lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    args = [a for a in sys.argv[1:] if a != "--check"]
    check = "--check" in sys.argv[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    report, config = args
    flops, removed = read_report(report)
    text = open(config).read()
    m = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), text, re.S)
    if not m:
        sys.exit(f"{config}: no '{BEGIN}' ... '{END}' block")
    new = block(flops, removed, os.path.relpath(report))
    if check:
        if m.group(0) != new:
            old = set(re.findall(r'"([^"]+)"', m.group(0)))
            now = set(re.findall(r'"([^"]+)"', new))
            print(f"FAIL eco except: {config} lists {len(old - now)} names that the report does not "
                  f"and misses {len(now - old)} that it gives, such as {sorted(now - old)[:3]} {sorted(old - now)[:3]}")
            sys.exit(1)
        print(f"PASS eco except: {config} lists the {len(flops)} new registers and {len(removed)} removed cells of {report}")
        return
    open(config, "w").write(text[:m.start()] + new + text[m.end():])
    print(f"wrote the except list of {config}: {len(flops)} new registers, {len(removed)} removed cells")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Splice the wiring of a metal-only fix's nets into the fix's DEF.

The scratch DEF of flow/fix_route.tcl holds the routed fix nets, and every
other net there is special wiring. The fix's DEF keeps every other net as the
release has it, and the fix nets without wiring. The output is the fix's DEF
with the fix nets' entries taken from the scratch DEF. Each fix net must keep
its pins, carry wiring, and the two DEFs must define the same vias.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"fix_splice: {message}")


def sections(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def entries(lines, start, end):
    """Net name -> (first line, last line) of each entry in a NETS section."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^    - (\S+) ", line)
        if not match:
            fail(f"unparsed line {index + 1}: {line[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"entry of {match.group(1)} does not end")
        found[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    return found


def header(text):
    return re.split(r"\+ ROUTED|\+ FIXED|\+ COVER", text)[0].strip().rstrip(";").split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fix_def")
    parser.add_argument("scratch_def")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    fix = open(args.fix_def).read().split("\n")
    scratch = open(args.scratch_def).read().split("\n")
    names = [n.strip() for n in open(args.nets) if n.strip()]
    if not names:
        fail("no fix nets listed")

    vias = [lines[slice(*sections(lines, "VIAS"))] for lines in (fix, scratch)]
    if vias[0] != vias[1]:
        fail("the DEFs define different vias")

    fix_start, fix_end = sections(fix, "NETS")
    scratch_start, scratch_end = sections(scratch, "NETS")
    fix_entries = entries(fix, fix_start, fix_end)
    scratch_entries = entries(scratch, scratch_start, scratch_end)

    replace = {}
    for name in names:
        if name not in fix_entries or name not in scratch_entries:
            fail(f"fix net {name} is missing from a DEF")
        first, last = fix_entries[name]
        old = "\n".join(fix[first:last + 1])
        if "+ ROUTED" in old:
            fail(f"fix net {name} is still wired in the fix's DEF")
        first_new, last_new = scratch_entries[name]
        new = scratch[first_new:last_new + 1]
        if "+ ROUTED" not in "\n".join(new):
            fail(f"fix net {name} has no wiring in the scratch DEF")
        if header(old) != header("\n".join(new)):
            fail(f"fix net {name} has other pins in the scratch DEF")
        replace[first] = (last, new)

    output = []
    index = 0
    while index < len(fix):
        if index in replace:
            last, new = replace[index]
            output.extend(new)
            index = last + 1
        else:
            output.append(fix[index])
            index += 1
    open(args.output, "w").write("\n".join(output))
    print(f"fix_splice: {len(replace)} nets spliced into {args.output}")


if __name__ == "__main__":
    main()

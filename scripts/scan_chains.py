#!/usr/bin/env python3
# Traces each scan chain of a flat gate netlist from scan_in[c] to scan_out[c].
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s*\[(\d+):(\d+)\]\s*(scan_in|scan_out)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# buffers and inverters that may sit between a flop and the next scan input
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
# the AND with scan_mode that the stitcher puts before each scan_out; it
# passes the chain while scan_mode is high, as in the shift bench
OUT_GATE = re.compile(r"^scan_out_gate_\d+$")
FLOP = re.compile(r"^(DFF|SDF)")


def parse(path):
    text = open(path).read()
    start = text.find("module ")
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in PIN.findall(body + ",")}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases.setdefault(source, []).append(target)
    widths = {name: int(high) - int(low) + 1 for _, high, low, name in PORT.findall(text)}
    return text, cells, loads, aliases, widths


FIX_USED = set()


def next_stops(net, chain, cells, loads, aliases, prefix):
    """Scan inputs and the chain's own scan_out reached from net through buffers, inverters and assigns.

    Any pin of a spare cell on these nets is a stop of its own kind, so that
    no spare is followed or counted as a member."""
    stops = []
    seen = set()
    todo = [(net, 0)]
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            stops.append(("port", net, inverted))
        for alias in aliases.get(net, []):
            todo.append((alias, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if name in FIX_USED:
                continue
            if name.startswith(prefix):
                stops.append(("spare", f"{name}/{pin}", inverted))
            elif pin == "SI":
                stops.append(("flop", name, inverted))
            elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                todo.append((pins["Y"], inverted ^ bool(INVERTER.match(cell))))
            elif pin == "A" and "Y" in pins and cell.startswith("AND2") and OUT_GATE.match(name):
                todo.append((pins["Y"], inverted))
    return stops


def trace(chain, cells, loads, aliases, prefix, spares):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        stops = next_stops(net, chain, cells, loads, aliases, prefix)
        spares.extend(name for kind, name, _ in stops if kind == "spare")
        stops = [stop for stop in stops if stop[0] != "spare"]
        if len(stops) != 1:
            where = flops[-1] if flops else net
            return flops, inversions, f"{len(stops)} scan paths leave {where}"
        kind, name, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            return flops, inversions, None
        if name in flops:
            return flops, inversions, f"loop at {name}"
        flops.append(name)
        inversions += 1
        cell, pins = cells[name]
        if "QN" in pins:
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
            inversions -= 1
        else:
            return flops, inversions, f"{name} ({cell}) has no output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True, help="SystemVerilog include with the traced chains")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--tie", nargs=3, metavar=("CHAIN", "POSITION", "OUT"),
                        help="write a copy with the scan input of one flop tied low")
    parser.add_argument("--spare-on-chain", nargs=3, metavar=("CHAIN", "POSITION", "OUT"),
                        help="write a copy with a spare flop's data input on the scan input net of one flop")
    parser.add_argument("--fix-report", help="a metal-only fix's report, whose used spares are functional loads")
    args = parser.parse_args()
    prefix = args.spare_prefix
    if args.fix_report:
        for line in open(args.fix_report):
            fields = line.split()
            if fields[:1] == ["used"]:
                if len(fields) != 5 or not fields[3].startswith(prefix):
                    sys.exit(f"unread line in {args.fix_report}: {line.strip()}")
                FIX_USED.add(fields[3])
        if not FIX_USED:
            sys.exit(f"{args.fix_report} names no used spare")
    if not prefix:
        sys.exit("the spare prefix is empty")

    text, cells, loads, aliases, widths = parse(args.netlist)
    if widths.get("scan_in") != widths.get("scan_out") or not widths.get("scan_in"):
        sys.exit(f"scan ports not found or unequal in {args.netlist}: {widths}")
    chains = widths["scan_in"]

    spare_flops = sorted(name for name, (cell, _) in cells.items() if name.startswith(prefix) and FLOP.match(cell))
    lengths = []
    inverts = []
    listing = {}
    on_chains = {}
    with open(args.report, "w") as report:
        for chain in range(chains):
            spares = []
            flops, inversions, fault = trace(chain, cells, loads, aliases, prefix, spares)
            listing[chain] = flops
            on_chains[chain] = spares
            if fault:
                lengths.append(-1)
                inverts.append(0)
                report.write(f"chain {chain} untraced after {len(flops)} flops: {fault}\n")
            else:
                lengths.append(len(flops))
                inverts.append(inversions % 2)
                report.write(f"chain {chain} length {len(flops)} inversions {inversions}\n")
        on_chain = set()
        for chain, spares in on_chains.items():
            for pin in spares:
                report.write(f"chain {chain} reaches spare {pin}\n")
                on_chain.add(pin.split("/")[0])
        outside = [name for name in spare_flops if name not in on_chain]
        report.write(f"spares: {len(outside)} flops outside the chains\n")
    with open(args.header, "w") as header:
        header.write(f"// Generated by scripts/scan_chains.py from {args.netlist}.\n")
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write("localparam int TRACED_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit TRACED_INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")
    print(open(args.report).read(), end="")

    # Planted faults for the failing cases of the check
    if args.spare_on_chain:
        chain, position, out = int(args.spare_on_chain[0]), int(args.spare_on_chain[1]), args.spare_on_chain[2]
        if not spare_flops:
            sys.exit(f"no spare flop in {args.netlist}")
        flop, scan_net = spare_flops[0], cells[listing[chain][position]][1]["SI"]
        pattern = re.compile(r"(\s" + re.escape(flop) + r"\s*\([^;]*?\.D\()\s*(.*?)\s*(\))", re.S)
        net = scan_net + " " if scan_net.startswith("\\") else scan_net
        edited, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            sys.exit(f"no data input found on {flop}")
        open(out, "w").write(edited)
        print(f"put the data input of {flop} on {scan_net} (chain {chain}, flop {position}) in {out}")
    if args.tie:
        chain, position, out = int(args.tie[0]), int(args.tie[1]), args.tie[2]
        name = listing[chain][position]
        pattern = re.compile(r"(\s" + re.escape(name) + r"\s*\(.*?\.SI\()\s*(.*?)\s*(\))", re.S)
        edited, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            sys.exit(f"no scan input found on {name}")
        open(out, "w").write(edited)
        print(f"tied the scan input of {name} (chain {chain}, flop {position}) low in {out}")

    if on_chain:
        sys.exit(f"spares on the chains: {', '.join(sorted(on_chain))}")


if __name__ == "__main__":
    main()

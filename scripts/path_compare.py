#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time"]
PIN_ROW = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
EDGE_ROW = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
SLACK_ROW = re.compile(r"^slack \((MET|VIOLATED)\)$")
PLAIN_ROWS = {
    "clock source latency",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "data arrival time",
    "data required time",
}
WORST_COLUMNS = ["endpoint", "start_instance", "slack_ps", "capture_latency_ps"]
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


class ParseError(Exception):
    pass


def vt_of(master):
    for suffix, name in VT_SUFFIX.items():
        if master.endswith(suffix):
            return name
    raise ParseError(f"no threshold voltage in cell name {master}")


def instance_of(pin):
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def read_table(path, columns):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != columns:
            raise ParseError(f"{path}: columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(value in (None, "") for value in row.values()):
            raise ParseError(f"{path}:{number}: short line")
    return rows


def read_places(path):
    places = {}
    for row in read_table(path, ["instance", "master", "x_um", "y_um"]):
        places[row["instance"]] = (row["master"], float(row["x_um"]), float(row["y_um"]))
    return places


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
FIELDS_BY_COUNT = {5: COLUMNS, 3: COLUMNS[2:], 2: COLUMNS[3:], 1: COLUMNS[4:]}


def split_row(line):
    words = line.split()
    count = 0
    while count < len(words) and NUMBER.match(words[count]):
        count += 1
    if count not in FIELDS_BY_COUNT or count == len(words):
        raise ParseError(f"row of {count} numbers: {line!r}")
    fields = {name: float(word) for name, word in zip(FIELDS_BY_COUNT[count], words)}
    return fields, " ".join(words[count:])


def parse_report(path):
    lines = Path(path).read_text().splitlines()
    paths = []
    at = 0
    while at < len(lines):
        line = lines[at]
        if not line.strip():
            at += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ParseError(f"{path}:{at + 1}: expected a path, found {line!r}")
        path_lines = [line]
        at += 1
        while at < len(lines) and not lines[at].startswith("Startpoint: "):
            path_lines.append(lines[at])
            at += 1
        try:
            paths.append(parse_path(path_lines))
        except ParseError as error:
            raise ParseError(f"{path}: path ending near line {at}: {error}") from error
    if not paths:
        raise ParseError(f"{path}: no path")
    return paths


def parse_path(lines):
    header = {}
    at = 0
    while at < len(lines) and not lines[at].startswith("Fanout"):
        line = lines[at]
        match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
        if match:
            header[match.group(1)] = match.group(2).strip()
        elif line.strip() and not re.match(r"^\s+\(.*\)$", line):
            raise ParseError(f"unknown header line {line!r}")
        at += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ParseError(f"no {key} line")
    if header["Path Type"] != "max":
        raise ParseError(f"path type {header['Path Type']}")
    if at == len(lines):
        raise ParseError("no column header")
    if lines[at].split() != COLUMNS + ["Description"]:
        raise ParseError(f"unknown column header {lines[at]!r}")
    rows = []
    for line in lines[at + 1:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        rows.append(split_row(line))

    start_instance = header["Startpoint"]
    end_instance = header["Endpoint"]
    phase = "launch"
    result = {
        "start": start_instance,
        "end": end_instance,
        "launch_clock": [],
        "capture_clock": [],
        "data": [],
    }
    edges = []
    required_seen = 0
    arrival_seen = 0
    for fields, description in rows:
        pin_match = PIN_ROW.match(description)
        edge_match = EDGE_ROW.match(description)
        slack_match = SLACK_ROW.match(description)
        if edge_match:
            edges.append(fields["Time"])
            if phase not in ("launch", "capture") or len(edges) > 2:
                raise ParseError(f"clock edge out of place: {description}")
            continue
        if pin_match:
            if "Time" not in fields or "Delay" not in fields:
                raise ParseError(f"pin row without delay or time: {description}")
            edge, pin, cell = pin_match.groups()
            point = {
                "pin": pin,
                "instance": instance_of(pin),
                "cell": cell,
                "edge": edge,
                "time": fields["Time"],
                "delay": fields.get("Delay"),
                "fanout": fields.get("Fanout"),
                "cap": fields.get("Cap"),
                "slew": fields.get("Slew"),
            }
            if phase == "launch":
                result["launch_clock"].append(point)
                if point["instance"] == start_instance:
                    phase = "data"
                    result["data"].append(point)
            elif phase == "data":
                result["data"].append(point)
            elif phase == "capture":
                result["capture_clock"].append(point)
                if point["instance"] == end_instance:
                    phase = "checks"
            else:
                raise ParseError(f"pin row after the capture clock: {description}")
            continue
        if slack_match:
            if phase != "summary":
                raise ParseError("slack before the summary")
            result["slack"] = fields["Time"]
            phase = "done"
            continue
        if description not in PLAIN_ROWS:
            raise ParseError(f"unknown row {description!r}")
        if description == "clock source latency":
            if fields.get("Delay") != 0.0:
                raise ParseError(f"clock source latency {fields.get('Delay')}, expected 0")
        elif description == "data arrival time":
            arrival_seen += 1
            if arrival_seen == 1:
                if phase != "data":
                    raise ParseError("data arrival time out of place")
                result["arrival"] = fields["Time"]
                phase = "capture"
            elif phase != "summary":
                raise ParseError("second data arrival time out of place")
        elif description == "data required time":
            required_seen += 1
            if required_seen == 1:
                if phase != "checks":
                    raise ParseError("data required time out of place")
                result["required"] = fields["Time"]
                phase = "summary"
        elif description in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
            if phase != "checks":
                raise ParseError(f"{description} out of place")
            key = {"clock uncertainty": "uncertainty", "clock reconvergence pessimism": "crpr",
                   "library setup time": "setup"}[description]
            result[key] = fields["Delay"]
    if phase != "done":
        raise ParseError(f"path ended in phase {phase}")
    for key in ("arrival", "required", "uncertainty", "crpr", "setup", "slack"):
        if key not in result:
            raise ParseError(f"no {key}")
    if len(edges) != 2:
        raise ParseError(f"{len(edges)} clock edges")
    result["launch_edge"], result["capture_edge"] = edges
    measure(result)
    return result


def measure(path):
    data = path["data"]
    if len(data) < 3 or not data[0]["pin"].startswith(path["start"] + "/"):
        raise ParseError(f"data path of {path['end']} does not start at its register")
    if data[-1]["instance"] != path["end"]:
        raise ParseError(f"data path does not end at {path['end']}")
    capture = path["capture_clock"]
    if not capture or capture[-1]["instance"] != path["end"]:
        raise ParseError(f"capture clock does not reach {path['end']}")
    path["launch"] = data[0]["time"] - path["launch_edge"]
    path["capture"] = capture[-1]["time"] - path["capture_edge"]
    path["clock_to_q"] = data[1]["delay"]
    if data[1]["instance"] != path["start"]:
        raise ParseError(f"no clock-to-output arc at {path['start']}")
    cell = 0.0
    wire = 0.0
    stages = 0
    for before, point in zip(data[1:], data[2:]):
        if point["fanout"] is not None:
            if point["instance"] != before["instance"]:
                raise ParseError(f"output {point['pin']} follows {before['pin']} of another instance")
            cell += point["delay"]
            stages += 1
        else:
            if point["instance"] == before["instance"]:
                raise ParseError(f"input {point['pin']} follows a pin of its own instance")
            wire += point["delay"]
    path["cell"] = cell
    path["wire"] = wire
    path["stages"] = stages
    total = path["launch_edge"] + path["launch"] + path["clock_to_q"] + cell + wire
    if abs(total - path["arrival"]) > 0.0005 * len(data) + 0.001:
        raise ParseError(f"{path['end']}: parts sum to {total:.4f} ps, arrival {path['arrival']:.4f} ps")
    required = path["capture_edge"] + path["capture"] + path["uncertainty"] + path["crpr"] + path["setup"]
    if abs(required - path["required"]) > 0.002:
        raise ParseError(f"{path['end']}: required parts sum to {required:.4f} ps, report {path['required']:.4f} ps")
    if abs(path["required"] - path["arrival"] - path["slack"]) > 0.002:
        raise ParseError(f"{path['end']}: slack {path['slack']:.4f} ps is not required less arrival")
    path["skew"] = path["launch"] - path["capture"] - path["crpr"]
    launch_pins = [point["pin"] for point in path["launch_clock"]]
    capture_pins = [point["pin"] for point in capture]
    common = 0
    while common < min(len(launch_pins), len(capture_pins)) and launch_pins[common] == capture_pins[common]:
        common += 1
    if common == 0:
        raise ParseError(f"{path['end']}: launch and capture clocks share no pin")
    path["common_pin"] = launch_pins[common - 1]
    path["launch_branch"] = path["launch"] - (path["launch_clock"][common - 1]["time"] - path["launch_edge"])
    path["capture_branch"] = path["capture"] - (capture[common - 1]["time"] - path["capture_edge"])
    path["launch_leaf"] = leaf_of(path["launch_clock"])
    path["capture_leaf"] = leaf_of(capture)


def leaf_of(clock):
    drivers = [point["instance"] for point in clock if point["fanout"] is not None and point["instance"]]
    if len(drivers) < 2:
        raise ParseError("clock path without a buffer")
    return drivers[-1]


def place(places, instance):
    if instance not in places:
        raise ParseError(f"no place for {instance}")
    return places[instance]


def annotate(path, places):
    data = path["data"]
    instances = []
    for point in data:
        if point["instance"] not in instances:
            instances.append(point["instance"])
    hops = 0.0
    for before, after in zip(instances, instances[1:]):
        _, x0, y0 = place(places, before)
        _, x1, y1 = place(places, after)
        hops += abs(x1 - x0) + abs(y1 - y0)
    _, xs, ys = place(places, path["start"])
    _, xe, ye = place(places, path["end"])
    path["reach"] = abs(xe - xs) + abs(ye - ys)
    path["hops"] = hops
    path["start_place"] = (xs, ys)
    path["end_place"] = (xe, ye)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for instance in instances:
        master = place(places, instance)[0]
        counts[vt_of(master)] += 1
        cells = {point["cell"] for point in data if point["instance"] == instance}
        if cells != {master}:
            raise ParseError(f"{instance}: report names {sorted(cells)}, database {master}")
    path["vt"] = counts
    path["instances"] = instances
    path["max_fanout"] = max(point["fanout"] for point in data if point["fanout"] is not None)
    path["load"] = sum(point["cap"] for point in data if point["cap"] is not None)


def load_layout(folder):
    folder = Path(folder)
    places = read_places(folder / "places.tsv")
    layout = {}
    for label in ("worst", "pairs"):
        table = read_table(folder / f"{label}.tsv",
                           WORST_COLUMNS)
        paths = parse_report(folder / f"{label}.rpt") if table else []
        if len(paths) != len(table):
            raise ParseError(f"{folder}/{label}: {len(table)} table lines, {len(paths)} reported paths")
        for row, path in zip(table, paths):
            if instance_of(row["endpoint"]) != path["end"] or row["start_instance"] != path["start"]:
                raise ParseError(f"{folder}/{label}: table line {row['endpoint']} against report {path['end']}")
            if abs(float(row["slack_ps"]) - path["slack"]) > 0.001:
                raise ParseError(f"{folder}/{label}: {row['endpoint']} slack {row['slack_ps']} against {path['slack']}")
            if abs(float(row["capture_latency_ps"]) - path["capture"]) > 0.01:
                raise ParseError(f"{folder}/{label}: {row['endpoint']} capture {row['capture_latency_ps']} against {path['capture']}")
            path["endpoint"] = row["endpoint"]
            annotate(path, places)
        layout[label] = paths
    layout["endpoints"] = read_table(folder / "endpoints.tsv", ["endpoint", "startpoint", "slack_ps"])
    if not layout["worst"]:
        raise ParseError(f"{folder}: no worst path")
    return layout


def short(name):
    return name.replace("$_DFFE_PP_", "").replace("$_DFF_P_", "").replace("u_loop_mul.g_mac", "mac").replace(".u_mac.", ".")


def row_of(path):
    vt = path["vt"]
    return (f"{path['slack']:7.1f} {path['launch']:7.1f} {path['capture']:7.1f} {path['crpr']:6.1f} {path['skew']:6.1f} "
            f"{-path['setup']:6.1f} {path['clock_to_q']:6.1f} {path['cell']:7.1f} {path['wire']:6.1f} {path['stages']:3d} "
            f"{vt['SLVT']:2d}/{vt['LVT']:2d}/{vt['RVT']:2d} {path['reach']:6.1f} {path['hops']:6.1f}")


ROW_TITLES = ("  slack  launch capture   crpr   skew  setup    c2q    cell   wire stg  SL/ L/ R  reach   hops")


def compare(before_name, before, after_name, after, out):
    print(f"{'':54s} {ROW_TITLES}", file=out)
    for own, other, own_name, other_name in ((after, before, after_name, before_name), (before, after, before_name, after_name)):
        print(f"\nWorst of {own_name}, each timed in {other_name} from the same start register", file=out)
        pairs = {(path["start"], path["endpoint"]): path for path in other["pairs"]}
        for path in own["worst"]:
            key = (path["start"], path["endpoint"])
            if key not in pairs:
                raise ParseError(f"{other_name} has no timing of {key}")
            print(f"{short(path['endpoint']):54s} {own_name:5s}{row_of(path)}", file=out)
            print(f"{'  from ' + short(path['start']):54s} {other_name:5s}{row_of(pairs[key])}", file=out)
        changes = {}
        for path in own["worst"]:
            other_path = pairs[(path["start"], path["endpoint"])]
            late, early = (path, other_path) if own is after else (other_path, path)
            for key in ("slack", "launch", "capture", "crpr", "skew", "setup", "clock_to_q", "cell", "wire", "reach"):
                sign = -1 if key == "setup" else 1
                changes.setdefault(key, []).append(sign * (late[key] - early[key]))
        print(f"  mean change from {before_name} to {after_name} over these {len(own['worst'])}: "
              + ", ".join(f"{key} {statistics.mean(values):+.1f}" for key, values in changes.items()), file=out)

    slacks = {}
    for name, layout in ((before_name, before), (after_name, after)):
        slacks[name] = {row["endpoint"]: float(row["slack_ps"]) for row in layout["endpoints"]}
    common = sorted(set(slacks[before_name]) & set(slacks[after_name]))
    if not common:
        raise ParseError("the layouts share no endpoint")
    moves = [slacks[after_name][name] - slacks[before_name][name] for name in common]
    print(f"\nRegister to register endpoints: {len(slacks[before_name])} in {before_name}, {len(slacks[after_name])} in "
          f"{after_name}, {len(common)} in both; slack change median {statistics.median(moves):+.1f} ps, "
          f"mean {statistics.mean(moves):+.1f} ps", file=out)
    for count in (1, 20, 100, 1000):
        worst = [sorted(slacks[name].values())[count - 1] for name in (before_name, after_name)]
        print(f"  endpoint number {count:5d} by slack: {worst[0]:7.1f} ps in {before_name}, {worst[1]:7.1f} ps in {after_name}",
              file=out)
    data_pins = [name for name in common if name.endswith("/D")]
    data_moves = [slacks[after_name][name] - slacks[before_name][name] for name in data_pins]
    print(f"  D pins alone: {len(data_pins)}, slack change median {statistics.median(data_moves):+.1f} ps", file=out)
    for bound in (200, 250, 300):
        below = [sum(1 for name in data_pins if slacks[name_of][name] < bound) for name_of in (before_name, after_name)]
        print(f"  D pins under {bound} ps: {below[0]} in {before_name}, {below[1]} in {after_name}", file=out)
    groups = {}
    for name in common:
        if not name.endswith("/D"):
            continue
        instance = instance_of(name)
        unit = instance.split(".")[0] if "." in instance else "top"
        if unit == "u_loop_mul" and ".stage_sum" in instance:
            unit = "u_loop_mul stage_sum"
        groups.setdefault(unit, []).append(slacks[after_name][name] - slacks[before_name][name])
    for unit, values in sorted(groups.items(), key=lambda item: statistics.median(item[1])):
        print(f"  {unit:22s} {len(values):6d} D pins, change median {statistics.median(values):+6.1f} ps", file=out)

    for name, layout in ((before_name, before), (after_name, after)):
        path = layout["worst"][0]
        print(f"\nWorst path of {name}: {path['start']} to {path['endpoint']}", file=out)
        print(f"  start at {path['start_place'][0]:.1f} {path['start_place'][1]:.1f} um, end at "
              f"{path['end_place'][0]:.1f} {path['end_place'][1]:.1f} um", file=out)
        print(f"  clocks part at {path['common_pin']}: launch branch {path['launch_branch']:.1f} ps to "
              f"{path['launch_leaf']}, capture branch {path['capture_branch']:.1f} ps to {path['capture_leaf']}", file=out)
        print(f"  data path: {'instance':44s} {'cell':22s} {'fanout':>6s} {'cap fF':>7s} {'wire ps':>7s} {'cell ps':>7s}", file=out)
        data = path["data"]
        for at, point in enumerate(data):
            if point["fanout"] is None:
                continue
            wire = data[at - 1]["delay"] if at > 1 and data[at - 1]["fanout"] is None else 0.0
            if at > 1 and data[at - 1]["fanout"] is not None and data[at - 1]["instance"] == point["instance"]:
                wire = 0.0
            print(f"    {point['pin']:55s} {point['cell']:22s} {point['fanout']:6.0f} {point['cap']:7.2f} {wire:7.1f} "
                  f"{point['delay']:7.1f}", file=out)


def side_by_side(before_name, before_path, after_name, after_path, out):
    def cells_of(path):
        cells = {}
        for point in path["data"][1:]:
            if point["fanout"] is not None:
                master, delay = cells.get(point["instance"], (point["cell"], 0.0))
                cells[point["instance"]] = (master, delay + point["delay"])
        return cells

    before_cells = cells_of(before_path)
    after_cells = cells_of(after_path)
    print(f"\nCells of {after_path['start']} to {after_path['endpoint']}, {before_name} against {after_name}", file=out)
    order = [name for name in before_path["instances"] if name in before_cells]
    order += [name for name in after_path["instances"] if name in after_cells and name not in before_cells]
    for name in order:
        left = before_cells.get(name)
        right = after_cells.get(name)
        left_text = f"{left[0]:22s} {left[1]:6.1f}" if left else f"{'-':22s} {'':6s}"
        right_text = f"{right[0]:22s} {right[1]:6.1f}" if right else f"{'-':22s} {'':6s}"
        print(f"  {name:46s} {left_text}   {right_text}", file=out)
    shared = [name for name in before_cells if name in after_cells]
    change = sum(after_cells[name][1] - before_cells[name][1] for name in shared)
    swapped = sum(1 for name in shared if before_cells[name][0] != after_cells[name][0])
    print(f"  {len(shared)} cells on both paths, {swapped} of them with another master, their delay "
          f"{change:+.1f} ps; {len(before_cells) - len(shared)} only in {before_name}, "
          f"{len(after_cells) - len(shared)} only in {after_name}", file=out)


def cone(name, folder, out):
    path = Path(folder) / "cone.tsv"
    if not path.exists():
        return
    rows = read_table(path, ["pattern", "endpoints", "SLVT", "LVT", "RVT", "macro"])
    if len(rows) != 1:
        raise ParseError(f"{path}: {len(rows)} lines")
    row = rows[0]
    counts = {key: int(row[key]) for key in ("SLVT", "LVT", "RVT", "macro")}
    total = sum(counts.values())
    print(f"Cone of {row['pattern']} in {name}: {row['endpoints']} endpoints, {total} cells, SLVT {counts['SLVT']} "
          f"({100 * counts['SLVT'] / total:.1f}%), LVT {counts['LVT']} ({100 * counts['LVT'] / total:.1f}%), "
          f"RVT {counts['RVT']} ({100 * counts['RVT'] / total:.1f}%), macros {counts['macro']}", file=out)


def rst_table(before_name, before, after_name, after, rows, out):
    print(".. list-table::\n   :header-rows: 1\n", file=out)
    titles = ["Endpoint (start register)", "Layout", "Slack (ps)", "Launch clock (ps)", "Capture clock (ps)", "CRPR (ps)",
              "Clock to Q (ps)", "Cells (ps)", "Wires (ps)", "Cells SLVT/LVT/RVT", "Start to end (µm)"]
    print("   * - " + "\n     - ".join(titles), file=out)
    for own, other, own_name, other_name in ((after, before, after_name, before_name), (before, after, before_name, after_name)):
        pairs = {(path["start"], path["endpoint"]): path for path in other["pairs"]}
        for path in own["worst"][:rows]:
            for name, shown in ((own_name, path), (other_name, pairs[(path["start"], path["endpoint"])])):
                vt = shown["vt"]
                label = f"``{short(path['endpoint'])}`` (``{short(path['start'])}``)" if name == own_name else ""
                cells = [label, name, f"{shown['slack']:+.1f}", f"{shown['launch']:.1f}", f"{shown['capture']:.1f}",
                         f"{shown['crpr']:.1f}", f"{shown['clock_to_q']:.1f}", f"{shown['cell']:.1f}",
                         f"{shown['wire']:.1f}", f"{vt['SLVT']}/{vt['LVT']}/{vt['RVT']}", f"{shown['reach']:.1f}"]
                print("   * - " + "\n     - ".join(cells), file=out)


def pairs_command(arguments):
    rows = read_table(arguments.worst, WORST_COLUMNS)
    if not rows:
        raise ParseError(f"{arguments.worst}: no path")
    for row in rows:
        print(f"{row['start_instance']}\t{row['endpoint']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("pairs", help="the start and end of each worst path, for the other layout's COMPARE_PAIRS")
    pairs.add_argument("worst", help="worst.tsv of a layout")
    table = commands.add_parser("compare", help="compare two layouts' folders")
    table.add_argument("before", help="folder of the earlier layout")
    table.add_argument("after", help="folder of the later layout")
    table.add_argument("--names", nargs=2, default=["before", "after"])
    table.add_argument("--rst", help="write the worst paths of both as a table for a run record")
    table.add_argument("--rows", type=int, default=5, help="worst paths of each layout in that table")
    arguments = parser.parse_args()
    try:
        if arguments.command == "pairs":
            pairs_command(arguments)
        else:
            before = load_layout(arguments.before)
            after = load_layout(arguments.after)
            compare(arguments.names[0], before, arguments.names[1], after, sys.stdout)
            pairs = {(path["start"], path["endpoint"]): path for path in before["pairs"]}
            worst = after["worst"][0]
            side_by_side(arguments.names[0], pairs[(worst["start"], worst["endpoint"])], arguments.names[1], worst,
                         sys.stdout)
            print(file=sys.stdout)
            for name, folder in zip(arguments.names, (arguments.before, arguments.after)):
                cone(name, folder, sys.stdout)
            if arguments.rst:
                with open(arguments.rst, "w") as stream:
                    rst_table(arguments.names[0], before, arguments.names[1], after, arguments.rows, stream)
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

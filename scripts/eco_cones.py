"""The logic that a functional ECO inserts into a routed database.

Compares the routed database's own netlist (the start) with the netlist of
the changed RTL (the patched one). The start must be the routed netlist, not
the synthesized netlist that the layout was built from: repair in the layout
rewrites logic, so a net of the routed database can carry another function
than the net of the same name after synthesis (an inverter chain of repair
turned one into its complement). Each net is
simulated on the same patterns in both: ports, register outputs and macro
outputs get random values by name, biased towards zeros and ones in some
patterns so that wide decodes are reached. A register, clock gate or macro
input of the patched netlist whose values differ from the start's is a
changed sink; its cone is copied from the patched netlist down to the first
nets whose values some start net has, where that net's driver still stands in
the routed database. Equal values over the patterns are taken as equal logic;
sign-off's equivalence check of the final netlist against the patched one is
the proof. Writes the result as Tcl for the ECO stage.

usage: eco_cones.py START.v PATCHED.v ROUTED.def OUT.tcl --lef LEF... --lib LIB... [--inserted-output PORT...]

START.v is the routed netlist; an 'assign' in it is read as a buffer that the
cones never use. Output ports named by --inserted-output (fnmatch patterns,
such as the scan outputs that layout adds) are not compared.
"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
import threading

import numpy

BUFFER_CLASSES = {"BUF", "HB1", "HB2", "HB3", "HB4"}
ASSIGN_MASTER = "BUFx2_ASAP7_75t_R"


def canonical(name):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", name)


def cell_class(master):
    match = re.match(r"^(.*?)x(p?\d+[a-z]?)_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.insts = {}
        self.vectors = {}
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        stream = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position] if position < len(stream) else ("end", "")

        def reference():
            kind, value = take()
            if kind == "mark" and value == "{":
                bits = []
                while True:
                    bits.extend(reference())
                    kind, value = take()
                    if value == "}":
                        return bits
            if kind == "const":
                width, digits = value.split("'")
                return ["1'b" + bit for bit in format(int(digits[1:], 2), "0%db" % int(width))]
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                low = high
                if peek() == ("mark", ":"):
                    take()
                    low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]
            return [value]

        assigns = 0
        while position < len(stream):
            kind, value = take()
            if value == "assign":
                # An alias, read as a buffer that no database cell stands for.
                target = reference()
                take()
                origin = reference()
                take()
                if len(target) != len(origin):
                    sys.exit("assign of %d bits to %d" % (len(origin), len(target)))
                for lhs, rhs in zip(target, origin):
                    assigns += 1
                    self.insts["assign:%d" % assigns] = (ASSIGN_MASTER, {"A": rhs, "Y": lhs})
                continue
            if value in ("module", "endmodule"):
                if value == "module":
                    while take() != ("mark", ";"):
                        pass
                continue
            if value in ("input", "output", "wire"):
                bounds = None
                if peek() == ("mark", "["):
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    bounds = (high, low)
                while True:
                    name = take()[1]
                    if bounds:
                        self.vectors[name] = bounds
                    if value != "wire":
                        bits = [name] if not bounds else ["%s[%d]" % (name, bit) for bit in
                                                          range(min(bounds), max(bounds) + 1)]
                        for bit in bits:
                            self.ports[bit] = value
                    if take() == ("mark", ";"):
                        break
                continue
            master = value
            name = take()[1]
            take()
            pins = {}
            pin_directions = directions.get(master)
            if pin_directions is None:
                sys.exit("no LEF for cell %s" % master)
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value == ",":
                    continue
                pin = take()[1]
                take()
                if peek() == ("mark", ")"):
                    take()
                    continue
                bits = reference()
                take()
                if len(bits) == 1 and pin in pin_directions:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            take()
            self.insts[name] = (master, pins)

        self.driver = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        self.direction = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin, directions[master].get(pin.split("[")[0]))
                if direction is None:
                    sys.exit("cell %s has no pin %s" % (master, pin))
                self.direction[(name, pin)] = direction
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
        self.memo = {}
        self.fresh = set()
        self.tainted = {}
        self.supports = {}

    def leaf_name(self, net):
        """A leaf by the same name in both netlists."""
        if net.startswith("1'b"):
            return "const " + net
        driver = self.driver.get(net)
        if driver is None:
            return "undriven " + net
        if driver[0] == "port":
            return "port " + net
        klass = cell_class(self.insts[driver[0]][0])
        if klass in ("TIEHI", "TIELO"):
            return "const " + klass
        return canonical(driver[0]) + "/" + driver[1]

    def support(self, net):
        """The leaves that the net depends on, as a set of hashed bits."""
        if net in self.supports:
            return self.supports[net]
        driver = self.driver.get(net)
        if driver is None or driver[0] == "port":
            result = leaf_bits("port " + net) if driver else 0
        elif self.is_boundary(driver[0]):
            result = leaf_bits(canonical(driver[0]) + "/" + driver[1])
        else:
            inst = driver[0]
            result = 0
            for p, n in self.insts[inst][1].items():
                if self.direction[(inst, p)] == "INPUT":
                    result |= self.support(n)
        self.supports[net] = result
        return result

    def is_register(self, name):
        return self.is_boundary(name) and cell_class(self.insts[name][0]) not in ("TIEHI", "TIELO")

    def taint(self, net):
        """Whether the net depends on a register that the start netlist lacks."""
        if net in self.tainted:
            return self.tainted[net]
        result = False
        inst, pin = self.driver.get(net, ("port", net))
        if inst != "port":
            if self.is_boundary(inst):
                result = inst in self.fresh
            else:
                pins = self.insts[inst][1]
                result = any(self.taint(n) for p, n in pins.items() if self.direction[(inst, p)] == "INPUT")
        self.tainted[net] = result
        return result

    def is_boundary(self, name):
        master, pins = self.insts[name]
        return "CLK" in pins or not master.endswith(("_R", "_L", "_SL")) or cell_class(master) in ("TIEHI", "TIELO")

    def value(self, net):
        """The net's values over the patterns, as one integer."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net not in self.driver:
            result = pattern("undriven " + net)
        else:
            inst, pin = self.driver[net]
            if inst == "port":
                result = pattern("port " + net)
            elif self.is_boundary(inst):
                klass = cell_class(self.insts[inst][0])
                result = MASK if klass == "TIEHI" else 0 if klass == "TIELO" else pattern(canonical(inst) + "/" + pin)
            else:
                master, pins = self.insts[inst]
                inputs = {p: self.value(n) for p, n in pins.items() if self.direction[(inst, p)] == "INPUT"}
                function = FUNCTIONS.get(master, {}).get(pin)
                if function is None:
                    sys.exit("no function for %s/%s" % (master, pin))
                result = eval(function, {}, inputs) & MASK
        self.memo[net] = result
        return result


PATTERNS = 32768
MASK = (1 << PATTERNS) - 1
FUNCTIONS = {}

# Shares of the patterns: bits even, mostly 0 or mostly 1 each on its own,
# and whole buses holding a small number or all ones but a small number, so
# that decodes of a wide address or a full count are reached.
SHARES = (("even", 4), ("rare", 2), ("common", 2), ("small", 4), ("smaller", 4), ("nearly_full", 2), ("rarer", 1))


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\](/.*)?$", name)
    if match:
        return match.group(1) + (match.group(3) or ""), int(match.group(2))
    return name, 0


SEED = ""


SEEN = 64
PROOF_LEAVES = 22


def telling(value):
    """Whether a net's values say enough to stand for its logic. One that is
    0 or 1 in all but a few patterns (a decode of a wide address, say) is
    matched only where proved_equal shows it."""
    ones = bin(value).count("1")
    return SEEN <= ones <= PATTERNS - SEEN


def leaves(netlist, net, found):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port" or netlist.is_boundary(driver[0]):
        found.add(netlist.leaf_name(net))
        return
    inst = driver[0]
    for pin, other in netlist.insts[inst][1].items():
        if netlist.direction[(inst, pin)] == "INPUT":
            leaves(netlist, other, found)


def exhaustive(netlist, net, values, memo):
    if net in memo:
        return memo[net]
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port" or netlist.is_boundary(driver[0]):
        result = values[netlist.leaf_name(net)]
    else:
        inst, pin = driver
        master, pins = netlist.insts[inst]
        inputs = {p: exhaustive(netlist, n, values, memo) for p, n in pins.items() if netlist.direction[(inst, p)] == "INPUT"}
        result = eval(FUNCTIONS[master][pin], {}, inputs) & values["mask"]
    memo[net] = result
    return result


def proved_equal(patched, patched_net, start, start_net):
    """Both nets over every value of their leaves, where they have few."""
    found = set()
    leaves(patched, patched_net, found)
    leaves(start, start_net, found)
    constants = {name for name in found if name.startswith("const ")}
    free = sorted(found - constants)
    if len(free) > PROOF_LEAVES:
        return False
    count = 1 << len(free)
    index = numpy.arange(count, dtype=numpy.uint32)
    values = {"mask": (1 << count) - 1}
    for name in constants:
        values[name] = values["mask"] if name.endswith(("1", "TIEHI")) else 0
    for bit, name in enumerate(free):
        bits = ((index >> bit) & 1).astype(bool)
        values[name] = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
    return exhaustive(patched, patched_net, values, {}) == exhaustive(start, start_net, values, {})


def leaf_bits(name):
    """Four bits of 2,048 for a leaf; a net's support is the union of its leaves'."""
    digest = hashlib.sha256(name.encode()).digest()
    return sum(1 << (int.from_bytes(digest[2 * i:2 * i + 2], "little") % 2048) for i in range(4))


def pattern(name):
    name = SEED + name
    bus, index = bus_of(name)
    bit_generator = numpy.random.default_rng(list(name.encode()))
    bus_generator = numpy.random.default_rng(list(bus.encode()))
    total = sum(share for _, share in SHARES)
    parts = []
    for kind, share in SHARES:
        count = PATTERNS * share // total
        words = bit_generator.random((count,))
        if kind == "even":
            bits = words < 0.5
        elif kind == "rare":
            bits = words < 1 / 8
        elif kind == "common":
            bits = words >= 1 / 8
        elif kind == "rarer":
            bits = words < 1 / 32
        else:
            values = bus_generator.integers(0, 16 if kind == "smaller" else 64, size=count)
            bits = ((values >> index) & 1).astype(bool) if index < 6 else numpy.zeros(count, dtype=bool)
            if kind == "nearly_full":
                bits = ~bits
        parts.append(bits)
    bits = numpy.concatenate(parts)
    bits = numpy.concatenate([bits, numpy.zeros(PATTERNS - len(bits), dtype=bool)])
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


def read_functions(libs):
    """Each cell's output functions from Liberty, as Python expressions."""
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    FUNCTIONS.setdefault(cell, {})[pin] = compile(text, cell, "eval")


def routed_instances(path):
    names = {}
    inside = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                names[words[1].replace("\\", "")] = words[2]
    return names


def tcl(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", default="", help="another draw of the patterns")
    parser.add_argument("--inserted-output", nargs="*", default=[], help="output ports that layout adds")
    arguments = parser.parse_args()
    global SEED
    SEED = arguments.seed
    read_functions(arguments.lib)

    directions = read_directions(arguments.lef)
    start = Netlist(arguments.start, directions)
    patched = Netlist(arguments.patched, directions)
    routed = routed_instances(arguments.routed)

    # Nets of the start netlist by their values and the leaves they depend on, where the routed database still
    # has their driver with the same function.
    known = {}
    for net, (inst, pin) in start.driver.items():
        key = (start.value(net), start.support(net))
        if inst == "port":
            reference = ("port", net)
        else:
            master = start.insts[inst][0]
            if cell_class(master) in BUFFER_CLASSES and not start.is_boundary(inst):
                continue
            routed_master = routed.get(inst)
            if routed_master is None:
                continue
            same = cell_class(routed_master) == cell_class(master) or \
                (cell_class(master) == "DFFHQN" and cell_class(routed_master) == "SDFH")
            if not same:
                continue
            reference = ("pin", inst, pin)
        entry = (reference, net)
        if reference[0] == "port":
            known.setdefault(key, []).insert(0, entry)
        else:
            known.setdefault(key, []).append(entry)

    # Sinks: register, clock gate and macro inputs, and output ports. A sink
    # that depends on an added register has changed, whatever the patterns show.
    changed = []
    added_registers = []
    # Registers by their names without synthesis's suffix, which can change
    # with the logic in front of a register.
    start_registers = {canonical(inst): inst for inst in start.insts if start.is_register(inst)}
    patched_registers = {canonical(inst): inst for inst in patched.insts if patched.is_register(inst)}
    patched.fresh = {inst for name, inst in patched_registers.items() if name not in start_registers}
    for inst, (master, pins) in sorted(patched.insts.items()):
        if not patched.is_register(inst):
            continue
        if inst in patched.fresh:
            added_registers.append(inst)
            continue
        start_inst = start_registers.get(canonical(inst), inst)
        if start_inst not in start.insts:
            continue
        start_pins = start.insts[start_inst][1]
        for pin, net in sorted(pins.items()):
            if patched.direction[(inst, pin)] != "INPUT":
                continue
            if pin not in start_pins or patched.taint(net) or start.value(start_pins[pin]) != patched.value(net):
                changed.append((start_inst, pin, net))
    removed_registers = sorted(inst for name, inst in start_registers.items() if name not in patched_registers)
    output_nets = {}
    for port, direction in patched.ports.items():
        if direction != "output" or any(fnmatch.fnmatchcase(port, p) for p in arguments.inserted_output):
            continue
        driver = patched.driver.get(port)
        if driver is None or start.value(port) != patched.value(port):
            sys.exit("output %s changed; this stage reconnects register and macro inputs only" % port)

    # Nets of the start netlist by structure: the driving cell's function and
    # output pin over the start nets at its inputs, buffers passed through.
    # A patched gate whose inputs all resolve to start nets is that start
    # gate if one has the same function over the same nets; this holds for
    # logic that the patterns seldom exercise, such as the read decode.
    def source(net):
        while True:
            driver = start.driver.get(net)
            if driver is None or driver[0] == "port" or start.is_boundary(driver[0]):
                return net
            master, pins = start.insts[driver[0]]
            inputs = [n for p, n in pins.items() if start.direction[(driver[0], p)] == "INPUT"]
            if cell_class(master) not in BUFFER_CLASSES or len(inputs) != 1:
                return net
            net = inputs[0]

    structural = {}
    for inst, (master, pins) in start.insts.items():
        if start.is_boundary(inst) or cell_class(master) in BUFFER_CLASSES:
            continue
        routed_master = routed.get(inst)
        if routed_master is None or cell_class(routed_master) != cell_class(master):
            continue
        inputs = tuple(sorted((p, source(n)) for p, n in pins.items() if start.direction[(inst, p)] == "INPUT"))
        for pin, net in pins.items():
            if start.direction[(inst, pin)] == "OUTPUT":
                structural.setdefault((cell_class(master), pin, inputs), ("pin", inst, pin))

    def start_net(reference):
        if reference[0] == "port":
            return source(reference[1])
        if reference[0] == "pin":
            return source(start.insts[reference[1]][1][reference[2]])
        return None

    # Cones: each patched net resolves to a start net or to a new cell's output.
    new_cells = {}
    resolved = {}

    def new_net(net):
        return ("new", "eco_" + net.strip("_").replace("[", "_").replace("]", ""))

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            resolved[net] = ("const", net[-1])
            return resolved[net]
        key = (patched.value(net), patched.support(net))
        if key in known and not patched.taint(net):
            for reference, candidate in known[key]:
                if telling(key[0]) or proved_equal(patched, net, start, candidate):
                    resolved[net] = reference
                    return resolved[net]
        inst, pin = patched.driver[net]
        if inst == "port":
            sys.exit("port %s has no match" % net)
        master, pins = patched.insts[inst]
        if cell_class(master) in ("TIEHI", "TIELO"):
            resolved[net] = ("const", "1" if cell_class(master) == "TIEHI" else "0")
            return resolved[net]
        if patched.is_boundary(inst):
            sys.exit("register %s output %s is not in the routed database" % (inst, pin))
        inputs = {p: resolve(n) for p, n in sorted(pins.items()) if patched.direction[(inst, p)] == "INPUT"}
        if cell_class(master) in BUFFER_CLASSES and len(inputs) == 1:
            resolved[net] = list(inputs.values())[0]
            return resolved[net]
        if all(reference[0] in ("pin", "port") for reference in inputs.values()):
            shape = (cell_class(master), pin, tuple(sorted((p, start_net(r)) for p, r in inputs.items())))
            if shape in structural:
                resolved[net] = structural[shape]
                return resolved[net]
        cell = "eco_" + inst.strip("_")
        if cell not in new_cells:
            connections = dict(inputs)
            for other_pin, other_net in sorted(pins.items()):
                if patched.direction[(inst, other_pin)] == "OUTPUT":
                    connections[other_pin] = new_net(other_net)
                    resolved.setdefault(other_net, connections[other_pin])
            new_cells[cell] = [master, connections]
        resolved[net] = new_net(net)
        return resolved[net]

    for inst in added_registers:
        master, pins = patched.insts[inst]
        for pin, net in pins.items():
            if patched.direction[(inst, pin)] == "OUTPUT":
                resolved[net] = new_net(net)
        new_cells[inst] = [master, {}]
    for inst in added_registers:
        master, pins = patched.insts[inst]
        connections = new_cells[inst][1]
        for pin, net in sorted(pins.items()):
            if patched.direction[(inst, pin)] == "OUTPUT":
                connections[pin] = resolved[net]
        for pin, net in sorted(pins.items()):
            if patched.direction[(inst, pin)] != "OUTPUT":
                connections[pin] = ("clock", net) if pin == "CLK" else resolve(net)
    reconnect = [(inst, pin, resolve(net)) for inst, pin, net in changed]

    # Start flops clocked from the same net as the added ones: in the routed
    # netlist, through the clock tree's buffers back to that net.
    clocks = {patched.insts[inst][1].get("CLK") for inst in added_registers}
    if len(clocks) > 1:
        sys.exit("the added registers have several clocks: %s" % sorted(clocks))
    peers = sorted(inst for inst, (master, pins) in start.insts.items()
                   if start.is_register(inst) and "CLK" in pins and source(pins["CLK"]) in clocks
                   and cell_class(master) in ("DFFHQN", "SDFH"))
    if added_registers and not peers:
        sys.exit("no start flop is clocked from %s" % sorted(clocks))

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s; do not edit.\n" %
                  (arguments.start, arguments.patched))
        out.write("set eco_registers {\n")
        for inst in added_registers:
            out.write("    %s\n" % tcl(inst))
        out.write("}\nset eco_removed_registers {\n")
        for inst in removed_registers:
            out.write("    %s\n" % tcl(inst))
        out.write("}\nset eco_cells {\n")
        for cell, (master, connections) in sorted(new_cells.items()):
            pins = " ".join("%s {%s}" % (pin, " ".join(tcl(part) if index else part for index, part in enumerate(ref)))
                            for pin, ref in sorted(connections.items()))
            out.write("    %s %s {%s}\n" % (tcl(cell), master, pins))
        out.write("}\nset eco_clock_peers {\n")
        for inst in peers:
            out.write("    %s\n" % tcl(inst))
        out.write("}\nset eco_reconnect {\n")
        for inst, pin, ref in reconnect:
            out.write("    %s %s {%s}\n" % (tcl(inst), pin, " ".join(tcl(part) if index else part for index, part in enumerate(ref))))
        out.write("}\n")
    print("ECO cones: %d registers added, %d removed, %d sink pins changed, %d cells new (%d of them registers)" %
          (len(added_registers), len(removed_registers), len(changed), len(new_cells), len(added_registers)))
    for inst, pin, ref in changed:
        print("changed %s/%s" % (inst, pin))


def run():
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except BaseException as error:
        outcome.append("%s: %s" % (type(error).__name__, error))
    else:
        outcome.append(0)


if __name__ == "__main__":
    # The cones are walked recursively, deeper than the default stack allows.
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else "the cone search ended without a result")

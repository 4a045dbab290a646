#!/usr/bin/env python3
"""Functional patch for the ECO stage: which logic of the new synthesis the routed database lacks.

Reads release 1.0's routed database as a netlist dump (written by the ECO stage), the new synthesis flattened to JSON
by Yosys, the kit's Liberty (for the cells' functions) and the scan chain file. Registers, macros and ports are
matched by name. Combinational logic is not: synthesis restructures unchanged logic, so a net of the new netlist is
found in the database by its function, a signature over many random states of the registers, inputs and macro
outputs. Where a net's signature is found (or its complement, through a new inverter), the database's net serves;
where it isn't, the net's driver is copied from the new netlist and its inputs are looked for in turn. The signoff
equivalence check later proves the whole result against the new synthesis, so a signature match that was wrong
fails there and is never taken on trust.

Writes a patch for flow/eco_region_pass.tcl: new cells with their masters, nets and estimated places, the database
pins that move to a new net, the new flops' clock leaves, and the new scan order.
"""
import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SEGMENT = 4096
# Each segment draws every source with its own probability of a one, so that narrow decodes of wide registers are
# also exercised: a, b and c are independent uniform words.
BIASES = ["a", "a & b", "a | b", "a & b & c", "a | b | c", "a & b & c & (a ^ b ^ c)"]
# A last segment walks the registers named by --enumerate through every value they can hold, each in 32 random
# contexts of the other sources: a register map change adds decodes of the request's word address, which random
# states reach about once in a thousand.
ENUMERATION = 32768
BITS = SEGMENT * len(BIASES) + ENUMERATION
MASK = (1 << BITS) - 1
ENUMERATED = {}  # register name -> bit of the walked value
# A net whose signature has fewer ones (or zeros) than this is never matched by function: random states rarely reach
# it, so two different functions could share its signature. Its driver is copied instead.
RARE = 16


def fail(message):
    sys.exit(f"eco_cones: {message}")


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced braces in Liberty")


def top_groups(body, kind):
    """Groups of one kind directly inside body (not nested deeper)."""
    found = []
    depth = 0
    index = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            match = pattern.match(body, index)
            if match and (index == 0 or not (body[index - 1].isalnum() or body[index - 1] == "_")):
                end = block_end(body, match.end() - 1)
                found.append((match.group(1), body[match.end():end]))
                index = end + 1
                continue
        index += 1
    return found


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        library = re.search(r"library\s*\([^)]*\)\s*\{", text)
        body = text[library.end():block_end(text, library.end() - 1)]
        for name, cell_body in top_groups(body, "cell"):
            pins = {}
            groups = top_groups(cell_body, "pin")
            for bus_name, bus_body in top_groups(cell_body, "bus"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                for pin_name, pin_body in top_groups(bus_body, "pin"):
                    if direction and not re.search(r"\bdirection\s*:", pin_body):
                        pin_body = f"direction : {direction.group(1)} ;" + pin_body
                    groups.append((pin_name, pin_body))
            for pin_name, pin_body in groups:
                own = re.sub(r"\{[^{}]*\}", "", pin_body)
                while re.search(r"\{[^{}]*\}", own):
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                clock = re.search(r"\bclock\s*:\s*\"?true", own)
                for single in re.split(r"\s*,\s*", pin_name.strip()):
                    pins[single] = {
                        "dir": direction.group(1) if direction else "input",
                        "func": function.group(1).strip() if function else None,
                        "clock": bool(clock),
                    }
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", cell_body)) or \
                "clock_gating_integrated_cell" in cell_body
            cells[name] = {"pins": pins, "seq": sequential}
    return cells


def compile_function(expression):
    """Liberty function to a Python expression over the dict v, in infinite two's complement (masked later)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"cannot parse function {expression}")
            result = f"({inner})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "(-1)"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    code = disjunction()
    if position != len(tokens):
        fail(f"cannot parse function {expression}")
    return eval(f"lambda v: {code}")  # noqa: S307 - built from a Liberty function above


class Library:
    def __init__(self, cells):
        self.cells = cells
        self.functions = {}

    def kind(self, master):
        if master.startswith("fake"):
            return "macro"
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        if cell["seq"]:
            return "seq"
        if not any(pin["dir"] == "output" for pin in cell["pins"].values()):
            return "none"
        if any(pin["dir"] == "output" and pin["func"] is None for pin in cell["pins"].values()):
            return "macro"
        return "comb"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]["pins"][pin]["func"])
        return self.functions[key]

    def outputs(self, master):
        return [name for name, pin in self.cells[master]["pins"].items() if pin["dir"] == "output"]

    def inputs(self, master):
        return [name for name, pin in self.cells[master]["pins"].items() if pin["dir"] == "input"]


# NETLISTS
# A netlist: cells {name: (master, {pin: net})}, ports {bit name: (direction, net)}. Names use '.' between levels and
# no escapes, as Yosys writes a flattened design.
def normal(name):
    return name.replace("\\", "").replace("/", ".")


def read_new(path):
    design = json.loads(Path(path).read_text())
    top = [name for name, module in design["modules"].items()
           if module.get("attributes", {}).get("top") or name == "pawnee_ras"]
    module = design["modules"]["pawnee_ras" if "pawnee_ras" in top else top[0]]
    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$scopeinfo"):
            continue  # Yosys's record of a flattened module's scope, no logic
        pins = {}
        directions = {}
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin, "input")
            if len(bits) == 1:
                pins[pin] = str(bits[0]) if bits[0] not in ("0", "1", "x", "z") else bits[0]
                directions[pin] = direction
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{index}]"] = str(bit) if bit not in ("0", "1", "x", "z") else bit
                    directions[f"{pin}[{index}]"] = direction
        cells[name] = (cell["type"], pins, directions)
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            ports[key] = (port["direction"], str(bit) if bit not in ("0", "1", "x", "z") else bit)
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if bit not in ("0", "1", "x", "z"):
                names.setdefault(str(bit), name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return cells, ports, names


def read_base(path):
    """The ECO stage's dump: I name master x y status / P pin direction net (for the last I) / B port direction net."""
    cells = {}
    raw = {}
    places = {}
    status = {}
    ports = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "I":
            current = normal(fields[1])
            raw[current] = fields[1]
            cells[current] = (fields[2], {}, {})
            places[current] = (int(fields[3]), int(fields[4]))
            status[current] = fields[5]
        elif fields[0] == "P":
            cells[current][1][fields[1]] = fields[3]
            cells[current][2][fields[1]] = fields[2].lower()
        elif fields[0] == "B":
            ports[normal(fields[1])] = (fields[2].lower(), fields[3])
    return cells, ports, places, status, raw


# SIMULATION
def source_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    value = 0
    for index, bias in enumerate(BIASES):
        a, b, c = (generator.getrandbits(SEGMENT) for _ in range(3))
        value |= (eval(bias) & ((1 << SEGMENT) - 1)) << (index * SEGMENT)  # noqa: S307 - fixed expressions above
    name = key.partition(" ")[2]
    if key.startswith("state ") and name in ENUMERATED:
        bit = ENUMERATED[name]
        walk = sum(1 << pattern for pattern in range(ENUMERATION) if (pattern >> bit) & 1)
    else:
        walk = generator.getrandbits(ENUMERATION)
    return value | (walk << (SEGMENT * len(BIASES)))


class Simulation:
    """Values of every net over BITS random states of the sources."""

    def __init__(self, library, cells, ports):
        self.library = library
        self.cells = cells
        self.values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        for name, (master, pins, directions) in cells.items():
            kind = library.kind(master)
            if kind in ("none",):
                continue
            if kind == "unknown":
                if "output" not in directions.values():
                    continue  # taps, fill and other cells without a signal output
                fail(f"no Liberty for {master} ({name})")
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in ports.items():
            if direction == "input":
                self.values[net] = source_value("port " + name)
                self.sources[net] = ("port", name)
        for name, (master, pins, directions) in cells.items():
            kind = library.kind(master)
            if kind not in ("seq", "macro"):
                continue
            for pin, net in pins.items():
                if directions.get(pin) != "output" or net in ("0", "1", "x", "z"):
                    continue
                function = library.cells[master]["pins"][pin]["func"] if kind == "seq" else None
                if kind == "seq" and function in ("IQ", "IQN"):
                    state = source_value("state " + name)
                    self.values[net] = state if function == "IQ" else MASK ^ state
                    self.sources[net] = ("state", name, function)
                else:
                    self.values[net] = source_value(f"pin {name}/{pin}")
                    self.sources[net] = ("pin", name, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                self.values[top] = source_value("undriven " + top)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins, _ = self.cells[name]
            missing = [pins[p] for p in self.library.inputs(master)
                       if p in pins and pins[p] not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail("combinational loop")
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p]] if p in pins else 0 for p in self.library.inputs(master)}
            for output in self.library.outputs(master):
                if output in pins:
                    self.values[pins[output]] = self.library.function(master, output)(inputs) & MASK
            stack.pop()
        return self.values[net]


def informative(value):
    ones = bin(value).count("1")
    return RARE <= ones <= BITS - RARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="netlist dump of the start database")
    parser.add_argument("--new", required=True, help="new synthesis, flattened, as Yosys JSON")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--chains", required=True, help="scan chain file of the start database")
    parser.add_argument("--scan-master", default="DFFHQNx([123])_ASAP7_75t_(\\w+)=SDFHx\\1_ASAP7_75t_\\2")
    parser.add_argument("--patch", required=True, help="patch for the stage")
    parser.add_argument("--chains-out", required=True, help="scan chain file of the result")
    parser.add_argument("--report", required=True)
    parser.add_argument("--enumerate", nargs="*", default=[], help="register groups walked through every value")
    args = parser.parse_args()

    library = Library(read_liberty(args.liberty))
    new_cells, new_ports, new_names = read_new(args.new)
    base_cells, base_ports, places, status, raw_names = read_base(args.base)
    ESCAPE_BRACKETS[0] = any("\\[" in raw for raw in raw_names.values())
    report = []

    def say(text):
        report.append(text)
        print(f"eco_cones: {text}")

    for group in args.enumerate:
        members = []
        for name in new_cells:
            match = re.fullmatch(re.escape(group) + r"\[(\d+)\](\$.*)?", name)
            if match:
                members.append((int(match.group(1)), name))
        if not members or len(members) > 13:
            fail(f"--enumerate {group}: {len(members)} registers, not 1 to 13")
        for bit, (_, name) in enumerate(sorted(members)):
            ENUMERATED[name] = bit
        say(f"enumerated: {group}, {len(members)} registers")
    new = Simulation(library, new_cells, new_ports)
    base = Simulation(library, base_cells, base_ports)

    # The sources must agree: same ports, and every register or macro of the new netlist either in the database
    # under its name or new.
    for name in new_ports:
        if name not in base_ports:
            fail(f"port {name} is not in the database")
    new_sequential = {name for name, (master, *_) in new_cells.items() if library.kind(master) in ("seq", "macro")}
    base_sequential = {name for name, (master, *_) in base_cells.items() if library.kind(master) in ("seq", "macro")}
    added_registers = sorted(new_sequential - base_sequential)
    say(f"registers and macros: {len(new_sequential)} in the new netlist, {len(added_registers)} of them new")

    # ENDPOINTS
    # Every data input of a register, clock gate or macro of the new netlist, and every output port. A clock pin
    # is compared too, unless the register is new.
    changed = []
    compared = 0
    for name in sorted(new_sequential):
        if name in base_sequential:
            master, pins, directions = new_cells[name]
            base_master, base_pins, _ = base_cells[name]
            for pin, net in pins.items():
                if directions.get(pin) != "input":
                    continue
                info = library.cells.get(master, {"pins": {}})["pins"].get(pin)
                if info is not None and info["clock"]:
                    continue
                if pin not in base_pins:
                    fail(f"{name}/{pin} is not on the database's {base_master}")
                compared += 1
                if new.value(net) != base.value(base_pins[pin]):
                    changed.append((name, pin, net))
    for name, (direction, net) in sorted(new_ports.items()):
        if direction == "output" and not name.startswith("scan_out"):
            compared += 1
            if new.value(net) != base.value(base_ports[name][1]):
                changed.append((f"port {name}", None, net))
    say(f"endpoints compared: {compared}, changed: {len(changed)}")

    # NEW STATE
    # The signatures can miss a difference that none of their states reaches: in the first run two read data bits
    # of counter 0x078 were found unchanged. A net whose logic reads a new register cannot be in the database, so
    # it is never matched by signature, and an endpoint that reads one is copied even where its signature is
    # unchanged. A copy of an unchanged function is harmless; the equivalence check of sign-off proves the result.
    reads_new = set()
    work = [net for name in added_registers for pin, net in new_cells[name][1].items()
            if new_cells[name][2].get(pin) == "output" and net not in ("0", "1", "x", "z")]
    while work:
        net = work.pop()
        if net in reads_new:
            continue
        reads_new.add(net)
        for cell, _ in new.loads.get(net, []):
            master, pins, directions = new_cells[cell]
            if library.kind(master) != "comb":
                continue
            for pin, out in pins.items():
                if directions.get(pin) == "output" and out not in reads_new:
                    work.append(out)
    found = {(name, pin) for name, pin, _ in changed}
    widened = 0
    for name in sorted(new_sequential & base_sequential):
        master, pins, directions = new_cells[name]
        for pin, net in pins.items():
            if directions.get(pin) == "input" and net in reads_new and (name, pin) not in found:
                changed.append((name, pin, net))
                found.add((name, pin))
                widened += 1
                say(f"  reads a new register, same signature: {name}/{pin}")
    say(f"nets that read a new register: {len(reads_new)}; endpoints added for it: {widened}")
    for name, pin, _ in changed:
        say(f"  changed endpoint {name}{'/' + pin if pin else ''}")
    if any(pin is None for _, pin, _ in changed):
        fail("an output port changed; the stage does not patch ports")

    # SIGNATURE TABLE OF THE DATABASE
    table = {}
    for net in list(base.driver) + list(base.sources):
        if net in ("0", "1", "x", "z"):
            continue
        value = base.value(net)
        if informative(value):
            table.setdefault(value, []).append(net)

    base_driver_place = {}
    for net, (cell, _) in base.driver.items():
        base_driver_place[net] = places.get(cell)
    for net, source in base.sources.items():
        if source[0] in ("state", "pin"):
            base_driver_place[net] = places.get(source[1])

    # ANCHORS
    # Logic for an endpoint is placed near it; a new register is anchored at the database register whose name
    # shares the longest start with its own (count_low[14][3] at count_low[13][3]).
    def anchor(name):
        if name in places:
            return places[name]
        best = max(base_sequential, key=lambda other: (len(common_prefix(name, other)), -abs(len(other) - len(name))))
        return places[best]

    def common_prefix(a, b):
        length = 0
        for x, y in zip(a, b):
            if x != y:
                break
            length += 1
        return a[:length]

    # COPY
    new_instances = {}   # name -> [master, {pin: net}, anchor]
    new_nets = set()
    mapping = {}         # new netlist net -> database net (existing or new)
    matched = {"exact": 0, "inverted": 0, "register": 0}
    counter = [0]

    def fresh(prefix):
        counter[0] += 1
        return f"eco_{prefix}{counter[0]}"

    def candidates_near(nets, where):
        def distance(net):
            place = base_driver_place.get(net)
            if place is None or where is None:
                return 1 << 60
            return abs(place[0] - where[0]) + abs(place[1] - where[1])
        return min(nets, key=lambda net: (distance(net), len(base.loads.get(net, [])), net))

    def build(net, where):
        if net in mapping:
            return mapping[net]
        if net in ("0", "1"):
            cell = fresh("tie")
            out = fresh("net")
            master = "TIELOx1_ASAP7_75t_R" if net == "0" else "TIEHIx1_ASAP7_75t_R"
            pin = "L" if net == "0" else "H"
            new_instances[cell] = [master, {pin: out}, where]
            new_nets.add(out)
            mapping[net] = out
            return out
        source = new.sources.get(net)
        if source and source[0] == "port":
            mapping[net] = base_ports[source[1]][1]
            return mapping[net]
        if source and source[0] in ("state", "pin") and source[1] in base_cells:
            # A register or macro of the database: its own output pin, by name. A register whose output
            # polarity differs in the database takes its other output if it has one, else its signature below.
            name = source[1]
            base_master, base_pins, _ = base_cells[name]
            if source[0] == "pin" and source[2] in base_pins:
                mapping[net] = base_pins[source[2]]
                matched["register"] += 1
                return mapping[net]
            for pin in library.outputs(base_master) if source[0] == "state" else []:
                if library.cells[base_master]["pins"][pin]["func"] == source[2] and pin in base_pins:
                    mapping[net] = base_pins[pin]
                    matched["register"] += 1
                    return mapping[net]
        if source and source[1] in new_instances:
            # A new register: its output net was made when it was created.
            return mapping[net]
        value = new.value(net)
        if net in reads_new:
            value = None
        if value in table:
            mapping[net] = candidates_near(table[value], where)
            matched["exact"] += 1
            return mapping[net]
        if value is not None and (MASK ^ value) in table:
            other = candidates_near(table[MASK ^ value], where)
            cell = fresh("inv")
            out = fresh("net")
            new_instances[cell] = [INVERTER, {"A": other, "Y": out}, where]
            new_nets.add(out)
            mapping[net] = out
            matched["inverted"] += 1
            return out
        if net not in new.driver:
            fail(f"net {new_names.get(net, net)} of the new netlist has no driver and no match")
        cell_name, _ = new.driver[net]
        master, pins, directions = new_cells[cell_name]
        name = fresh("cell")
        connections = {}
        new_instances[name] = [master, connections, where]
        for pin in library.outputs(master):
            if pin in pins:
                out = fresh("net")
                new_nets.add(out)
                mapping[pins[pin]] = out
                connections[pin] = out
        for pin in library.inputs(master):
            if pin in pins:
                connections[pin] = build(pins[pin], where)
        return mapping[net]

    # New registers first, so that cones that read them find their outputs.
    flop_masters = {}
    for name in added_registers:
        master, pins, directions = new_cells[name]
        if library.kind(master) != "seq":
            fail(f"new macro {name} is not supported")
        match = re.fullmatch(args.scan_master.split("=")[0], master)
        if not match:
            fail(f"new register {name} is a {master}, which has no scan twin here")
        scan_master = match.expand(args.scan_master.split("=")[1])
        flop_masters[name] = scan_master
        connections = {}
        new_instances[name] = [scan_master, connections, anchor(name)]
        for pin in library.outputs(master):
            if pin in pins:
                out = fresh("net")
                new_nets.add(out)
                mapping[pins[pin]] = out
                connections[pin] = out
    for name in added_registers:
        master, pins, directions = new_cells[name]
        connections = new_instances[name][1]
        for pin in library.inputs(master):
            info = library.cells[master]["pins"][pin]
            if info["clock"]:
                connections[pin] = ("clock", pins[pin])
            elif pin in pins:
                connections[pin] = build(pins[pin], anchor(name))

    rewired = []
    for name, pin, net in changed:
        rewired.append((name, pin, build(net, places[name])))

    copied = sum(1 for name in new_instances if name.startswith("eco_cell"))
    say(f"new registers {len(added_registers)}, copied cells {copied}, inverters {matched['inverted']}, "
        f"nets found by function {matched['exact']}, register outputs by name {matched['register']}")

    # CLOCKS
    # A new register's clock pin goes on the database's clock net of the nearest register that shares its clock
    # net in the new netlist (its leaf of the same tree and gate).
    siblings = defaultdict(list)
    for name in new_sequential & base_sequential:
        master, pins, directions = new_cells[name]
        for pin, net in pins.items():
            info = library.cells[master]["pins"].get(pin)
            if info and info["clock"] and info["dir"] == "input":
                base_net = base_cells[name][1].get(pin)
                if base_net:
                    siblings[net].append((name, base_net))

    # PLACES
    # Each new cell starts at its anchor and moves towards the mean of the cells that it connects, for a few rounds.
    position = {name: list(item[2]) for name, item in new_instances.items()}
    net_members = defaultdict(list)
    for name, (master, connections, _) in new_instances.items():
        for pin, net in connections.items():
            if isinstance(net, str):
                net_members[net].append(name)
    fixed_points = defaultdict(list)
    for net in net_members:
        if net in new_nets:
            continue
        place = base_driver_place.get(net)
        if place:
            fixed_points[net].append(place)
    for name, pin, net in rewired:
        net_members[net].append(("endpoint", name))
        fixed_points[net].append(places[name])
    for _ in range(30):
        for name, (master, connections, _) in new_instances.items():
            xs, ys = [], []
            for pin, net in connections.items():
                if not isinstance(net, str):
                    continue
                for point in fixed_points.get(net, []):
                    xs.append(point[0])
                    ys.append(point[1])
                for other in net_members[net]:
                    if other != name and not isinstance(other, tuple):
                        xs.append(position[other][0])
                        ys.append(position[other][1])
            if xs:
                position[name] = [sum(xs) // len(xs), sum(ys) // len(ys)]

    clocks = {}
    for name in added_registers:
        connections = new_instances[name][1]
        for pin, net in list(connections.items()):
            if isinstance(net, tuple):
                group = siblings.get(net[1])
                if not group:
                    fail(f"no register of the database shares the clock of {name}")
                where = position[name]
                best = min(group, key=lambda item: abs(places[item[0]][0] - where[0]) + abs(places[item[0]][1] - where[1]))
                connections[pin] = best[1]
                clocks[name] = (best[1], best[0])

    # SCAN
    # The new registers join the core chain whose register lies nearest to the first of them, as one run in
    # nearest-neighbour order after that register.
    chains = []
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"head": line, "index": int(fields[1]), "clock": fields[2], "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    order = []
    if added_registers:
        remaining = set(added_registers)
        start = min(remaining, key=lambda name: (position[name][0], position[name][1]))
        best = None
        for chain in chains:
            if chain["clock"] != "core_clk":
                continue
            for index, flop in enumerate(chain["flops"][:-1]):
                place = places[normal(flop)]
                distance = abs(place[0] - position[start][0]) + abs(place[1] - position[start][1])
                if best is None or distance < best[0]:
                    best = (distance, chain, index)
        _, chain, index = best
        current = places[normal(chain["flops"][index])]
        while remaining:
            name = min(remaining, key=lambda n: (abs(position[n][0] - current[0]) + abs(position[n][1] - current[1]), n))
            order.append(name)
            remaining.discard(name)
            current = position[name]
        after = chain["flops"][index]
        before = chain["flops"][index + 1]
        chain["flops"][index + 1:index + 1] = [db_name(name) for name in order]
        scan = (after, before, chain["index"], len(chain["flops"]))
        say(f"scan: {len(order)} new registers join chain {chain['index']} after {after}, "
            f"which is now {len(chain['flops'])} long")
    with open(args.chains_out, "w") as handle:
        for chain in chains:
            fields = chain["head"].split()
            fields[3] = str(len(chain["flops"]))
            handle.write(" ".join(fields) + "\n")
            for flop in chain["flops"]:
                handle.write(f"  {flop}\n")

    # PATCH
    with open(args.patch, "w") as handle:
        for name, (master, connections, _) in new_instances.items():
            x, y = position[name]
            handle.write(f"cell {db_name(name)} {master} {x} {y}\n")
        for name, (master, connections, _) in new_instances.items():
            for pin, net in connections.items():
                handle.write(f"pin {db_name(name)} {pin} {net}\n")
        for name, pin, net in rewired:
            handle.write(f"move {db_name(name)} {pin} {net}\n")
        for name in order:
            handle.write(f"scan {db_name(name)}\n")
        if order:
            handle.write(f"scan_after {scan[0]}\nscan_before {scan[1]}\n")
    Path(args.report).write_text("\n".join(report) + "\n")


INVERTER = "INVx1_ASAP7_75t_R"


ESCAPE_BRACKETS = [False]


def db_name(name):
    """A register's database name: the first level is split by '/', as the flow's flattening writes it, and
    brackets below it are escaped where the database's own names escape them."""
    if name.startswith("eco_"):
        return name
    head, _, tail = name.partition(".")
    if not tail:
        return name
    if ESCAPE_BRACKETS[0]:
        tail = tail.replace("[", "\\[").replace("]", "\\]")
    return f"{head}/{tail}"


if __name__ == "__main__":
    main()

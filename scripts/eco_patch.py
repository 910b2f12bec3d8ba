#!/usr/bin/env python3
# Functional patch of a routed top
"""Find the registers whose next state differs between two synthesized netlists,
copy their fan-in cones from the new netlist into a routed netlist, reusing every
routed gate of the same function and inputs, and plan where the new cells go.

Usage: eco_patch.py --old-synth OLD.v --new-synth NEW.v --routed FINAL.v --def FINAL.def
                    --lef CELLS.lef ... --out PATCH.json
"""

import argparse
import collections
import json
import math
import re
import sys

REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
FAMILY = re.compile(r"^(.*?)(x\d+p\d+|x\d+|xp\d+)f?_ASAP7_75t_(R|L|SL)$")
NEW_PREFIX = "eco_clear_"
INVERTER = "INVx2_ASAP7_75t_R"
PATTERNS = 4096
REWIRE_DEPTH = 4


def log(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    print(f"eco_patch: error: {message}", flush=True)
    sys.exit(1)


# Netlist reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|\[\d+:\d+\]|[().,;:{}=]|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path)
        self.connect(directions)

    def expand_buses(self, name, pin_directions):
        # Bus pins of a macro, bit by bit from the most significant
        pins = self.pins[name]
        for pin in list(pins):
            if pin in pin_directions:
                continue
            bits = bus_bits(pin, pin_directions)
            if not bits:
                continue
            value = pins.pop(pin)
            if isinstance(value, str):
                value = [f"{value}[{bit}]" for bit in bits]
            if len(value) != len(bits):
                fail(f"{self.path}: {name}.{pin} has {len(value)} bits, its LEF {len(bits)}")
            for bit, net in zip(bits, value):
                pins[f"{pin}[{bit}]"] = net

    def read(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0
        while stream[position] != ";":
            position += 1
        position += 1
        while position < len(stream):
            word = stream[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                kind = word
                position += 1
                width = None
                if stream[position].startswith("["):
                    high, low = map(int, stream[position][1:-1].split(":"))
                    width = (high, low)
                    position += 1
                while True:
                    name = stream[position]
                    if kind != "wire":
                        if width is None:
                            self.ports[name] = kind
                        else:
                            step = -1 if width[0] >= width[1] else 1
                            for bit in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{bit}]"] = kind
                    position += 1
                    if stream[position] == ";":
                        break
                    position += 1
                position += 1
                continue
            if word == "assign":
                fail(f"{path}: assign statements are not handled")
            master, name = word, stream[position + 1]
            position += 2
            if stream[position] != "(":
                fail(f"{path}: unexpected text after {master} {name}")
            position += 1
            pins = {}
            while stream[position] != ")":
                if stream[position] == ",":
                    position += 1
                    continue
                if stream[position] != ".":
                    fail(f"{path}: {name} has a connection by position")
                pin = stream[position + 1]
                if stream[position + 2] != "(":
                    fail(f"{path}: {name}.{pin} is malformed")
                position += 3
                if stream[position] == ")":
                    position += 1
                    continue
                if stream[position] == "{":
                    position += 1
                    elements = []
                    while stream[position] != "}":
                        if stream[position] != ",":
                            elements.append(stream[position])
                        position += 1
                    position += 1
                    pins[pin] = elements
                else:
                    pins[pin] = stream[position]
                    position += 1
                if stream[position] != ")":
                    fail(f"{path}: {name}.{pin} is malformed")
                position += 1
            position += 1
            if stream[position] != ";":
                fail(f"{path}: {name} is not closed")
            position += 1
            self.masters[name] = master
            self.pins[name] = pins

    def connect(self, directions):
        for name, master in self.masters.items():
            pin_directions = directions.get(master)
            if pin_directions is None:
                fail(f"{self.path}: no LEF for {master}")
            self.expand_buses(name, pin_directions)
            for pin, net in self.pins[name].items():
                direction = pin_directions.get(pin)
                if direction is None:
                    fail(f"{self.path}: {master} has no pin {pin}")
                if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = (None, port)
            elif kind == "output":
                self.loads[port].append((None, port))


def bus_bits(pin, pin_directions):
    bits = []
    for other in pin_directions:
        match = re.match(r"^(.*)\[(\d+)\]$", other)
        if match and match.group(1) == pin:
            bits.append(int(match.group(2)))
    return sorted(bits, reverse=True)


def lef_pins(paths):
    directions = {}
    sizes = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "SIZE" and master and pin is None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, sizes


# Function signatures

def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def is_register(master):
    return family(master).startswith(REGISTER_PREFIXES)


def base_name(instance):
    return instance.split("$")[0]


def liberty_functions(paths):
    """Output functions of every combinational cell: {cell: {pin: expression}}"""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            body_start = match.end()
            depth = 1
            position = body_start
            while depth:
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[body_start:position]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                continue
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth = 1
                position = pin.end()
                while depth:
                    character = body[position]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    position += 1
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body[pin.end():position])
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():position])
                if function and direction and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[cell] = pins
    return functions


def parse_function(text):
    """Liberty function to a tree of ('or'|'and'|'xor', [..]), ('not', x), ('pin', name), ('const', 0|1)"""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def primary():
        word = take()
        if word == "!":
            node = ("not", primary())
        elif word == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif word in ("0", "1"):
            node = ("const", int(word))
        else:
            node = ("pin", word)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(words):
        raise ValueError(text)
    return tree


class Signatures:
    """Every net as a literal of one and-inverter graph, shared between netlists
    so that they compare: ANDs are flattened and sorted, OR is an inverted AND,
    and XOR is kept whole with its inversions pulled out"""

    def __init__(self):
        self.table = {}
        self.keys = []
        self.false = 2 * self.node(("const",))
        self.true = self.false ^ 1

    def node(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.keys)
            self.table[key] = value
            self.keys.append(key)
        return value

    def leaf(self, key):
        return 2 * self.node(key)

    def conjunction(self, literals):
        flat = set()
        pending = list(literals)
        while pending:
            literal = pending.pop()
            key = self.keys[literal >> 1]
            if not literal & 1 and key[0] == "and":
                pending.extend(key[1])
            else:
                flat.add(literal)
        if self.false in flat or any(literal ^ 1 in flat for literal in flat):
            return self.false
        flat.discard(self.true)
        if not flat:
            return self.true
        if len(flat) == 1:
            return flat.pop()
        return 2 * self.node(("and", tuple(sorted(flat))))

    def disjunction(self, literals):
        return self.conjunction([literal ^ 1 for literal in literals]) ^ 1

    def exclusive(self, literals):
        parity = 0
        flat = []
        pending = list(literals)
        while pending:
            literal = pending.pop()
            parity ^= literal & 1
            literal &= ~1
            key = self.keys[literal >> 1]
            if key[0] == "xor":
                pending.extend(key[1])
            elif literal != self.false:
                flat.append(literal)
        counts = collections.Counter(flat)
        flat = sorted(literal for literal, count in counts.items() if count % 2)
        if not flat:
            return self.false ^ parity
        if len(flat) == 1:
            return flat[0] ^ parity
        return (2 * self.node(("xor", tuple(flat)))) ^ parity

    def evaluate(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return self.true if tree[1] else self.false
        if kind == "not":
            return self.evaluate(tree[1], inputs) ^ 1
        values = [self.evaluate(child, inputs) for child in tree[1]]
        if kind == "and":
            return self.conjunction(values)
        if kind == "or":
            return self.disjunction(values)
        return self.exclusive(values)

    def simulate(self, width, seed):
        """Value of every node on the same random patterns; leaves draw theirs from their own key"""
        import hashlib
        import random
        mask = (1 << width) - 1
        values = []
        for key in self.keys:
            kind = key[0]
            if kind == "const":
                values.append(0)
            elif kind == "and":
                value = mask
                for literal in key[1]:
                    value &= values[literal >> 1] ^ (mask if literal & 1 else 0)
                values.append(value)
            elif kind == "xor":
                value = 0
                for literal in key[1]:
                    value ^= values[literal >> 1]
                values.append(value)
            elif kind == "cell":
                # A cell with no Liberty function: a fixed random mix of its inputs
                value = int.from_bytes(hashlib.sha256(repr(key[:3]).encode()).digest(), "big") & mask
                for literal in key[3]:
                    operand = values[literal >> 1] ^ (mask if literal & 1 else 0)
                    value = ((value << 7) | (value >> (width - 7))) & mask
                    value ^= operand
                values.append(value)
            else:
                digest = hashlib.sha256(f"{seed}:{key!r}".encode()).digest()
                values.append(random.Random(digest).getrandbits(width))
        self.values = values
        self.mask = mask

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def prove_equal(self, pairs, solver):
        """For each pair of literals, whether a solver proves them equal under every input"""
        import subprocess
        needed = set()
        pending = [literal >> 1 for pair in pairs for literal in pair]
        while pending:
            node = pending.pop()
            if node in needed:
                continue
            needed.add(node)
            key = self.keys[node]
            if key[0] in ("and", "xor"):
                pending.extend(literal >> 1 for literal in key[1])
            elif key[0] == "cell":
                pending.extend(literal >> 1 for literal in key[3])

        def term(literal):
            name = f"n{literal >> 1}"
            return f"(not {name})" if literal & 1 else name

        lines = ["(set-logic QF_UF)"]
        functions = {}
        for node in sorted(needed):
            key = self.keys[node]
            if key[0] == "const":
                lines.append(f"(define-fun n{node} () Bool false)")
            elif key[0] in ("and", "xor"):
                lines.append(f"(define-fun n{node} () Bool ({key[0]} {' '.join(term(l) for l in key[1])}))")
            elif key[0] == "cell":
                name = functions.setdefault(key[:3], f"f{len(functions)}")
                if len(key[3]) == 0:
                    lines.append(f"(declare-const n{node} Bool)")
                    continue
                if name not in {line.split()[1] for line in lines if line.startswith("(declare-fun f")}:
                    lines.append(f"(declare-fun {name} ({' '.join('Bool' for _ in key[3])}) Bool)")
                lines.append(f"(define-fun n{node} () Bool ({name} {' '.join(term(l) for l in key[3])}))")
            else:
                lines.append(f"(declare-const n{node} Bool)")
        for first, second in pairs:
            lines.append(f"(push 1) (assert (not (= {term(first)} {term(second)}))) (check-sat) (pop 1)")
        result = subprocess.run([solver, "-in", "-T:600"], input="\n".join(lines) + "\n", capture_output=True,
                                text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
            fail(f"the solver gave {len(answers)} answers for {len(pairs)} proofs: {result.stdout[:200]} "
                 f"{result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]

    def of_netlist(self, netlist, directions):
        signature = {}
        macro_names = {name for name, master in netlist.masters.items()
                       if not is_register(master) and master not in FAMILY_CELLS}

        def leaf(net):
            instance, pin = netlist.driver[net]
            if instance is None:
                return self.leaf(("port", pin))
            master = netlist.masters[instance]
            if is_register(master):
                return self.leaf(("register", base_name(instance), pin))
            if instance in macro_names:
                return self.leaf(("macro", instance, pin))
            return None

        def children(net):
            if leaf(net) is not None:
                return []
            instance, _ = netlist.driver[net]
            master = netlist.masters[instance]
            return [other for pin, other in netlist.pins[instance].items()
                    if directions[master].get(pin) == "INPUT" and not other.startswith(("1'b", "1'h"))]

        def compute(net):
            value = leaf(net)
            if value is not None:
                return value
            instance, out_pin = netlist.driver[net]
            master = netlist.masters[instance]
            inputs = {}
            for pin, other in netlist.pins[instance].items():
                if directions[master].get(pin) != "INPUT":
                    continue
                if other.startswith(("1'b", "1'h")):
                    inputs[pin] = self.true if other.endswith("1") else self.false
                else:
                    inputs[pin] = signature[other]
            function = FUNCTIONS.get(master, {}).get(out_pin)
            if function is None:
                return 2 * self.node(("cell", family(master), out_pin,
                                      tuple(inputs[pin] for pin in sorted(inputs))))
            return self.evaluate(function, inputs)

        # Depth-first, with each net's inputs done before the net
        visiting = set()
        for start in list(netlist.driver):
            if start in signature:
                continue
            visiting.add(start)
            stack = [(start, iter(children(start)))]
            while stack:
                net, pending = stack[-1]
                for other in pending:
                    if other in signature:
                        continue
                    if other in visiting:
                        fail(f"{netlist.path}: combinational loop through {other}")
                    if other not in netlist.driver:
                        signature[other] = self.leaf(("undriven", other))
                        continue
                    visiting.add(other)
                    stack.append((other, iter(children(other))))
                    break
                else:
                    signature[net] = compute(net)
                    visiting.discard(net)
                    stack.pop()
        return signature


FUNCTIONS = {}
FAMILY_CELLS = set()


# Endpoints: register inputs, output ports and macro inputs

def endpoints(netlist, directions):
    points = {}
    for instance, master in netlist.masters.items():
        pin_directions = directions[master]
        if is_register(master):
            key_name = ("register", base_name(instance))
        elif master not in FAMILY_CELLS:
            key_name = ("macro", instance)
        else:
            continue
        for pin, net in netlist.pins[instance].items():
            if pin_directions.get(pin) == "INPUT":
                points[key_name + (pin,)] = (instance, net)
    for port, kind in netlist.ports.items():
        if kind == "output":
            points[("port", port, "")] = (None, port)
    return points


# Placement sites

class Rows:
    def __init__(self, def_path, sizes):
        self.rows = []
        self.components = {}
        self.units = 1000
        self.read(def_path, sizes)

    def read(self, path, sizes):
        component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
        in_components = False
        occupied = collections.defaultdict(list)
        fillers = collections.defaultdict(list)
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                      "orient": words[5], "count": int(words[7]), "step": int(words[11])})
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    in_components = False
                elif in_components:
                    match = component.match(line)
                    if not match:
                        continue
                    name, master, _, x, y, orient = match.groups()
                    name = name.replace("\\", "")
                    x, y = int(x), int(y)
                    if master not in sizes:
                        fail(f"{path}: no LEF size for {master}")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (x, y, x + round(width * self.units), y + round(height * self.units))
                    self.components[name] = (master, box, orient)
                    if master.startswith("FILLER"):
                        fillers[y].append((box[0], box[2], name))
                    else:
                        occupied[y].append(box)
        self.row_height = min(abs(b["y"] - a["y"]) for a, b in zip(self.rows, self.rows[1:]) if b["y"] != a["y"])
        # Tall cells (macros) block every row they cross
        tall = [box for boxes in occupied.values() for box in boxes if box[3] - box[1] > self.row_height]
        self.fillers = {y: sorted(values) for y, values in fillers.items()}
        self.free = {}
        for row in self.rows:
            y = row["y"]
            start, end = row["x"], row["x"] + row["count"] * row["step"]
            blocks = [(box[0], box[2]) for box in occupied.get(y, []) if box[3] - box[1] <= self.row_height]
            blocks += [(box[0], box[2]) for box in tall if box[1] < y + self.row_height and box[3] > y]
            blocks.sort()
            gaps = []
            cursor = start
            for low, high in blocks:
                if high <= start or low >= end:
                    continue
                if low > cursor:
                    gaps.append([cursor, low])
                cursor = max(cursor, high)
            if cursor < end:
                gaps.append([cursor, end])
            self.free[(row["name"])] = (row, gaps)

    def release(self, name):
        # A removed cell's sites become free
        master, box, _ = self.components[name]
        for row, gaps in self.free.values():
            if row["y"] == box[1]:
                if row["x"] <= box[0] < row["x"] + row["count"] * row["step"]:
                    gaps.append([box[0], box[2]])
                    gaps.sort()
                    merged = []
                    for gap in gaps:
                        if merged and gap[0] <= merged[-1][1]:
                            merged[-1][1] = max(merged[-1][1], gap[1])
                        else:
                            merged.append(gap)
                    gaps[:] = merged
                    return
        fail(f"no row under {name}")

    def take(self, width_um, target):
        # Nearest site-aligned free interval of the given width; returns (x, y, orient)
        width = round(width_um * self.units)
        best = None
        tx, ty = target
        for key, (row, gaps) in self.free.items():
            distance_y = abs(row["y"] - ty)
            if best is not None and distance_y >= best[0]:
                continue
            step = row["step"]
            for index, (low, high) in enumerate(gaps):
                if high - low < width:
                    continue
                x = min(max(tx - width // 2, low), high - width)
                x = row["x"] + ((x - row["x"]) // step) * step
                if x < low:
                    x += step
                if x + width > high:
                    continue
                cost = abs(x + width // 2 - tx) + distance_y
                if best is None or cost < best[0]:
                    best = (cost, key, index, x)
        if best is None:
            fail("no free sites left")
        _, key, index, x = best
        row, gaps = self.free[key]
        low, high = gaps[index]
        pieces = [piece for piece in ([low, x], [x + width, high]) if piece[1] > piece[0]]
        gaps[index:index + 1] = pieces
        covered = [name for start, end, name in self.fillers.get(row["y"], []) if start < x + width and end > x]
        return x, row["y"], row["orient"], covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, sizes = lef_pins(args.lef)
    for cell, pins in liberty_functions(args.liberty).items():
        FUNCTIONS[cell] = {pin: parse_function(text) for pin, text in pins.items()}
    for master in directions:
        if FAMILY.match(master):
            FAMILY_CELLS.add(master)
    old = Netlist(args.old_synth, directions)
    new = Netlist(args.new_synth, directions)
    routed = Netlist(args.routed, directions)
    log(f"read {len(old.masters)} cells of {args.old_synth}, {len(new.masters)} of {args.new_synth}, "
        f"{len(routed.masters)} of {args.routed}")

    signatures = Signatures()
    old_signature = signatures.of_netlist(old, directions)
    new_signature = signatures.of_netlist(new, directions)
    routed_signature = signatures.of_netlist(routed, directions)

    # Registers, ports and macro pins whose input function changed
    old_points = endpoints(old, directions)
    new_points = endpoints(new, directions)
    routed_points = endpoints(routed, directions)
    added_points = sorted(set(new_points) - set(old_points))
    lost_points = sorted(set(old_points) - set(new_points))
    if added_points or lost_points:
        fail(f"the netlists differ in registers or pins: new {added_points[:5]}, gone {lost_points[:5]}")
    differing = [point for point in old_points if point in routed_points and point[2] not in ("SE", "SI", "CLK")
                 and old_signature[old_points[point][1]] != routed_signature[routed_points[point][1]]]
    log(f"{len(differing)} of {len(old_points)} inputs differ in structure between the old synthesized and the "
        "routed netlist")
    # Synthesis also rebuilds logic that the change does not touch, so a register
    # input whose structure differs is changed where random patterns on the
    # registers and ports tell the two functions apart, and otherwise only where
    # the solver cannot prove them equal
    signatures.simulate(PATTERNS, seed=1)
    changed = []
    candidates = []
    for point in sorted(new_points):
        old_literal = old_signature[old_points[point][1]]
        new_literal = new_signature[new_points[point][1]]
        if old_literal == new_literal:
            continue
        if signatures.value(old_literal) != signatures.value(new_literal):
            changed.append(point)
        else:
            candidates.append(point)
    proofs = signatures.prove_equal([(old_signature[old_points[point][1]], new_signature[new_points[point][1]])
                                     for point in candidates], args.solver)
    changed = sorted(changed + [point for point, equal in zip(candidates, proofs) if not equal])
    log(f"{len(changed) - (len(candidates) - sum(proofs))} register inputs differ on {PATTERNS} random patterns, "
        f"{len(candidates)} more differ in structure, of which the solver proved {sum(proofs)} equal")
    if not changed:
        fail("no register, port or macro pin changed")
    for point in changed:
        if point[0] != "register" or point[2] != "D":
            fail(f"{point} changed, and only register data inputs are patched")
        if point not in routed_points:
            fail(f"{point} is not in the routed netlist")
    log(f"{len(changed)} register inputs changed: "
        + ", ".join(sorted({re.sub(r"\[\d+\]", "[*]", point[1]) for point in changed})))

    # Routed nets by signature, with the net nearest the root first
    by_signature = collections.defaultdict(list)
    for net, value in routed_signature.items():
        instance, _ = routed.driver.get(net, (None, None))
        depth = 1 if instance is not None and family(routed.masters[instance]) in TRANSPARENT else 0
        by_signature[value].append((depth, net))
    rows = Rows(args.def_path, sizes)

    def location(instance):
        if instance not in rows.components:
            return None
        box = rows.components[instance][1]
        return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)

    def nearest_routed_net(value, target):
        candidates = by_signature.get(value)
        if not candidates:
            return None
        if target is None:
            return sorted(candidates)[0][1]
        best = None
        for depth, net in candidates:
            instance, _ = routed.driver[net]
            place = location(instance) if instance is not None else None
            distance = math.inf if place is None else abs(place[0] - target[0]) + abs(place[1] - target[1])
            key = (distance, depth, net)
            if best is None or key < best:
                best = key
        return best[2]

    # Copy the cones: new cells in the order their loads need them
    new_cells = {}
    cell_net = {}
    connections = []
    loads_of_new = collections.defaultdict(list)

    def resolve(net, target):
        if net.startswith(("1'b", "1'h")):
            return net
        value = new_signature[net]
        found = nearest_routed_net(value, target)
        if found is not None:
            return found
        inverted = nearest_routed_net(value ^ 1, target)
        if inverted is not None:
            if ("inverter", inverted) not in cell_net:
                name = f"{NEW_PREFIX}inverter_{len(new_cells)}"
                new_cells[("inverter", inverted)] = {"name": name, "master": INVERTER,
                                                     "pins": {"A": inverted, "Y": f"{name}_Y"}}
                cell_net[("inverter", inverted)] = f"{name}_Y"
            return cell_net[("inverter", inverted)]
        instance, pin = new.driver[net]
        if instance is None or is_register(new.masters[instance]) or new.masters[instance] not in FAMILY_CELLS:
            fail(f"{net} of the new netlist has no routed counterpart and is not driven by a gate")
        master = new.masters[instance]
        if (instance, pin) in cell_net:
            return cell_net[(instance, pin)]
        name = NEW_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", instance).strip("_")
        if instance not in new_cells:
            new_cells[instance] = {"name": name, "master": master, "pins": {}, "target": target}
            for input_pin, other in new.pins[instance].items():
                if directions[master][input_pin] != "INPUT":
                    continue
                new_cells[instance]["pins"][input_pin] = None
            for input_pin in list(new_cells[instance]["pins"]):
                source = resolve(new.pins[instance][input_pin], target)
                new_cells[instance]["pins"][input_pin] = source
        output = f"{name}_{pin}"
        new_cells[instance]["pins"][pin] = output
        cell_net[(instance, pin)] = output
        return output

    def sole_driver(net, instance, pin):
        # The routed gate behind a net and its buffers, if that chain feeds this pin alone
        chain = []
        while True:
            chain.append(net)
            loads = routed.loads.get(net, [])
            if len(loads) != 1 or loads[0] != (instance, pin):
                return None
            driver, out_pin = routed.driver.get(net, (None, None))
            if driver is None or routed.masters[driver] not in FAMILY_CELLS or is_register(routed.masters[driver]):
                return None
            if family(routed.masters[driver]) not in TRANSPARENT:
                return driver, out_pin, chain
            inputs = [other for other_pin, other in routed.pins[driver].items()
                      if directions[routed.masters[driver]][other_pin] == "INPUT"]
            net, instance, pin = inputs[0], driver, [other_pin for other_pin in routed.pins[driver]
                                                     if directions[routed.masters[driver]][other_pin] == "INPUT"][0]

    def patch_pin(instance, pin, new_net, target, depth, dry):
        # Make a routed cell's input carry a net of the new netlist: keep it where it
        # already does, reconnect the inputs of a gate of the same function that feeds
        # this pin alone, or else connect a found or copied net
        routed_net = routed.pins[instance][pin]
        if routed_signature[routed_net] == new_signature[new_net]:
            return
        new_driver, new_pin = new.driver[new_net]
        sole = sole_driver(routed_net, instance, pin)
        if (depth < REWIRE_DEPTH and sole is not None and new_driver is not None
                and family(routed.masters[sole[0]]) == family(new.masters[new_driver]) and sole[1] == new_pin
                and new.masters[new_driver] in FAMILY_CELLS and not is_register(new.masters[new_driver])):
            master = new.masters[new_driver]
            tainted.update(sole[2])
            for input_pin, other in new.pins[new_driver].items():
                if directions[master][input_pin] == "INPUT":
                    patch_pin(sole[0], input_pin, other, target, depth + 1, dry)
            return
        if dry:
            return
        source = resolve(new_net, target)
        connections.append({"instance": instance, "pin": pin, "net": source, "old_net": routed_net})

    # Find the gates to reconnect first, so that no net whose function they change
    # is taken for another cone
    tainted = set()
    for dry in (True, False):
        for point in changed:
            instance, _ = routed_points[point]
            patch_pin(instance, point[2], new_points[point][1], location(instance), 0, dry)
        if dry:
            for value in list(by_signature):
                by_signature[value] = [entry for entry in by_signature[value] if entry[1] not in tainted]
    log(f"{len(new_cells)} cells copied, {len(connections)} inputs of routed cells reconnected")

    # Gates that no longer drive anything, with the repair buffers in front of them
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for connection in connections:
        load_count[connection["old_net"]] -= 1
        load_count[connection["net"]] = load_count.get(connection["net"], 0) + 1
    for cell in new_cells.values():
        for pin, net in cell["pins"].items():
            if directions[cell["master"]][pin] == "INPUT" and net in load_count:
                load_count[net] += 1
    removed = []
    queue = [connection["old_net"] for connection in connections]
    seen = set()
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        if instance is None or instance in seen:
            continue
        master = routed.masters[instance]
        if is_register(master) or master not in FAMILY_CELLS:
            continue
        outputs = [other for pin, other in routed.pins[instance].items() if directions[master][pin] == "OUTPUT"]
        if any(load_count.get(other, 0) > 0 for other in outputs):
            continue
        seen.add(instance)
        removed.append(instance)
        for pin, other in routed.pins[instance].items():
            if directions[master][pin] == "INPUT" and other in load_count:
                load_count[other] -= 1
                queue.append(other)
    log(f"{len(removed)} routed cells drive nothing after the change")

    # Place each new cell near its loads and drivers, in the sites of removed
    # cells first and then in sites that only fillers hold
    for instance in removed:
        rows.release(instance)
    placed = []
    fillers_out = set()
    order = list(new_cells.values())
    net_points = collections.defaultdict(list)
    for connection in connections:
        place = location(connection["instance"])
        if place:
            net_points[connection["net"]].append(place)
    for cell in order:
        points = []
        for pin, net in cell["pins"].items():
            if directions[cell["master"]][pin] == "INPUT":
                instance, _ = routed.driver.get(net, (None, None))
                if instance is not None and location(instance):
                    points.append(location(instance))
            else:
                points.extend(net_points.get(net, []))
        if not points:
            fail(f"{cell['name']} has no placed neighbour")
        target = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        width, _ = sizes[cell["master"]]
        x, y, orient, covered = rows.take(width, target)
        fillers_out.update(covered)
        cell["place"] = {"x": x, "y": y, "orient": orient}
        distance = (abs(x - target[0]) + abs(y - target[1])) / rows.units
        placed.append(distance)
        for pin, net in cell["pins"].items():
            if directions[cell["master"]][pin] == "INPUT":
                net_points[net].append((x, y))
    if placed:
        log(f"placed {len(placed)} cells, {statistics(placed)} um from the centre of their drivers and loads")
    log(f"{len(fillers_out)} fillers make way")

    patch = {
        "changed": [{"register": point[1], "pin": point[2]} for point in changed],
        "cells": [{"name": cell["name"], "master": cell["master"], "pins": cell["pins"],
                   "place": cell["place"]} for cell in order],
        "connections": connections,
        "removed": sorted(removed),
        "fillers": sorted(fillers_out),
        "distance_um": placed,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    log(f"wrote {args.out}")

    # The same patch as Tcl lists for the layout tool
    def braced(word):
        if any(character in str(word) for character in "{}"):
            fail(f"{word} cannot be written as a Tcl word")
        return "{" + str(word) + "}"

    lines = ["# Generated by scripts/eco_patch.py from the two synthesized netlists and the routed top"]
    lines.append("set patch_fillers {" + " ".join(braced(name) for name in patch["fillers"]) + "}")
    lines.append("set patch_removed {" + " ".join(braced(name) for name in patch["removed"]) + "}")
    lines.append("set patch_cells {")
    for cell in patch["cells"]:
        pins = " ".join(braced(pin) + " " + braced(net) for pin, net in cell["pins"].items())
        place = cell["place"]
        lines.append(f"  {{{braced(cell['name'])} {braced(cell['master'])} {place['x']} {place['y']} "
                     f"{braced(place['orient'])} {{{pins}}}}}")
    lines.append("}")
    lines.append("set patch_connections {")
    for connection in patch["connections"]:
        lines.append(f"  {{{braced(connection['instance'])} {braced(connection['pin'])} "
                     f"{braced(connection['net'])}}}")
    lines.append("}")
    tcl_path = re.sub(r"\.json(\.tmp)?$", r".tcl", args.out)
    with open(tcl_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"wrote {tcl_path}")


def statistics(values):
    values = sorted(values)
    middle = values[len(values) // 2]
    return f"median {middle:.1f}, largest {values[-1]:.1f}"


if __name__ == "__main__":
    main()

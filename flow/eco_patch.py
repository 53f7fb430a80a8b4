#!/usr/bin/env python3
# Maps a functional change onto the base layout's spare cells. The patched
# netlist's registers are paired with the base's by name; every register
# input or output port whose function differs gets the patched cone above
# the nets that the base already has, built from spare gates and flops.
import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

RANDOM_WIDTH = 6144                     # random patterns per signature, in three thirds
WIDTH = RANDOM_WIDTH                    # random patterns and the solver's witnesses
COLUMNS = []                            # witnesses: source key to value, one dict a pattern
WITNESSES = 8                           # solver witnesses a changed register, each with its one-input flips
REFINEMENTS = 4                         # rounds of counterexamples for the rectification
PLACEMENT_ROUNDS = 8                    # rounds that move each new cell towards its connections
EXACT_SUPPORT = 20                      # inputs up to which a match is proved exhaustively
BUFFER_REACH = 45.0                     # um, the longest new core-period wire without a spare buffer
REGISTER_REACH = 60.0                   # um, the same for clk_reg logic, for slew alone
BASE_REACH = 30.0                       # um, the most new wire that a base net drives without a buffer
BESIDE = 12.0                           # um, a buffer this near a driver takes loads in any direction

# LIBERTY
# Pin directions and output functions of every cell in the given files. A
# cell with an ff group is a flop, one with a latch or a clock-gating
# attribute a gate, and one without functions a macro.


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if not direction:
                    continue
                pins[pin.group(2)] = direction.group(1)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", tail, re.S)
                if function and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            if re.search(r"\bff\s*\(", body):
                kind = "flop"
            elif re.search(r"\blatch\s*\(|clock_gating_integrated_cell", body):
                kind = "gate"
            elif functions:
                kind = "logic"
            else:
                kind = "macro"
            cells.setdefault(name, {"pins": pins, "functions": functions, "kind": kind})
    return cells


# A function is a sum of products of literals, as the kit writes them.
def parse_sop(text):
    text = text.strip()
    if text in ("0", "1"):
        return text
    products = []
    for term in text.split("+"):
        term = term.strip()
        if term.startswith("(") and term.endswith(")"):
            term = term[1:-1]
        literals = []
        for literal in term.split("*"):
            literal = literal.strip()
            negated = literal.startswith("!")
            name = literal.lstrip("!").strip()
            if not re.fullmatch(r"\w+", name):
                raise ValueError(f"unread function '{text}'")
            literals.append((name, negated))
        products.append(literals)
    return products


# VERILOG
# A flat gate netlist: ports, and instances with named connections. A bus
# connection is split into bits, most significant first.


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            if declaration.group(1) in ("input", "output"):
                for name in declaration.group(5).split(","):
                    name = net_name(name)
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = declaration.group(1)
                    else:
                        ports[name] = declaration.group(1)
            continue
        if statement.startswith("assign"):
            raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [net_name(part) for part in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = bit
            else:
                connections[pin.group(1)] = net_name(value)
        instances[net_name(match.group(2))] = (match.group(1), connections)
    return ports, instances


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.instances = {name: entry for name, entry in self.instances.items()
                          if entry[1] or entry[0] in cells}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            for pin, net in connections.items():
                base_pin = pin.split("[")[0]
                direction = cell["pins"].get(pin, cell["pins"].get(base_pin)) if cell else None
                if cell is None:
                    raise ValueError(f"{path}: {name} is of unknown cell {master}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]

    def registers(self):
        return {register_name(name): name for name in self.instances if self.kind(name) == "flop"}


# Synthesis appends the kind of its flop to a register's name, which may
# differ between two runs over the same register. On a base that is itself
# a revision, the spare flops that an earlier revision used carry its
# registers' names.
RENAMES = {}


def register_name(instance):
    return RENAMES.get(instance, instance.split("$")[0])


# SIGNATURES
# Sources get random words keyed by what both designs share: port names,
# register names, clock gates' and macros' pins. Undriven nets read 0.
class Simulator:
    def __init__(self, design, seed):
        self.design = design
        self.seed = seed
        self.values = {}
        self.sops = {}

    # A third of the patterns is uniform, a third has each source at 1 one
    # time in 16 and a third at 0 one time in 16, so that decodes of wide
    # registers (an address compare) are met too.
    #
    # The solver's witnesses follow as further patterns, a source that a
    # witness leaves free taking a random value.
    def source(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        third = RANDOM_WIDTH // 3
        uniform = generator.getrandbits(third)
        sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third) & \
            generator.getrandbits(third)
        dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third) | \
            generator.getrandbits(third)
        value = uniform | sparse << third | dense << (2 * third)
        if COLUMNS:
            free = generator.getrandbits(len(COLUMNS))
            for index, column in enumerate(COLUMNS):
                bit = column.get(key)
                if bit is not None:
                    free = free & ~(1 << index) | bit << index
            value |= free << RANDOM_WIDTH
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        mask = (1 << WIDTH) - 1
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.values[current] = self.source(f"port:{pin}")
                stack.pop()
                continue
            master, connections = self.design.instances[name]
            cell = self.design.cells[master]
            if cell["kind"] == "flop":
                state = self.source(f"reg:{register_name(name)}")
                function = cell["functions"].get(pin, "IQN")
                self.values[current] = state if "IQN" in function or pin.startswith("QN") else state ^ mask
                stack.pop()
                continue
            if cell["kind"] in ("gate", "macro"):
                self.values[current] = self.source(f"{cell['kind']}:{name}/{pin}")
                stack.pop()
                continue
            sop = self.sops.setdefault((master, pin), parse_sop(cell["functions"][pin]))
            if sop in ("0", "1"):
                self.values[current] = 0 if sop == "0" else mask
                stack.pop()
                continue
            inputs = {literal for product in sop for literal, _ in product}
            missing = [connections[input_pin] for input_pin in inputs
                       if input_pin in connections and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            result = 0
            for product in sop:
                term = mask
                for literal, negated in product:
                    bit = self.values.get(connections.get(literal), 0)
                    term &= (bit ^ mask) if negated else bit
                result |= term
            self.values[current] = result
            stack.pop()
        return self.values[net]


# Support: the sources in a net's fan-in cone, as keys shared by both designs.
def support(design, net, memo):
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = design.driver.get(current)
        if driver is None:
            memo[current] = frozenset()
            stack.pop()
            continue
        name, pin = driver
        if name == "port":
            memo[current] = frozenset([f"port:{pin}"])
            stack.pop()
            continue
        master, connections = design.instances[name]
        kind = design.cells[master]["kind"]
        if kind == "flop":
            memo[current] = frozenset([f"reg:{register_name(name)}"])
            stack.pop()
            continue
        if kind in ("gate", "macro"):
            memo[current] = frozenset([f"{kind}:{name}/{pin}"])
            stack.pop()
            continue
        inputs = [net_in for input_pin, net_in in connections.items()
                  if design.cells[master]["pins"].get(input_pin) == "input"]
        missing = [net_in for net_in in inputs if net_in not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*(memo[net_in] for net_in in inputs))
        stack.pop()
    return memo[net]


# Exhaustive comparison over a small support: each source becomes a column
# of the truth table, and both cones are evaluated on it.
def truth_table(design, net, keys):
    size = 1 << len(keys)
    mask = (1 << size) - 1
    columns = {}
    for index, key in enumerate(keys):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        columns[key] = pattern & mask

    class Exhaustive(Simulator):
        def source(self, key):
            return columns[key]

    simulator = Exhaustive(design, 0)
    global WIDTH
    saved = WIDTH
    WIDTH = size
    try:
        return simulator.value(net)
    finally:
        WIDTH = saved


# PROOFS
# Cones of both designs go to the SMT solver z3 as Boolean definitions over
# the shared source keys. An answer other than sat or unsat stops the script.
class Solver:
    def __init__(self):
        path = shutil.which("z3")
        if path is None:
            raise RuntimeError("the SMT solver z3 is not installed")
        self.process = subprocess.Popen([path, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True)
        self.keys = set()
        self.defined = set()
        self.queries = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def answer(self):
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise RuntimeError("the SMT solver stopped")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                return text.strip()

    @staticmethod
    def key(key):
        return f"|{key}|"

    @staticmethod
    def symbol(prefix, net):
        return f"|{prefix}/{net}|"

    def declare(self, key):
        if key not in self.keys:
            self.keys.add(key)
            self.send(f"(declare-const {self.key(key)} Bool)")

    # Defines every net of a cone, sources first, and returns the net's term.
    def cone(self, design, prefix, net):
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in self.defined:
                continue
            driver = design.driver.get(current)
            source = None
            if driver is None:
                source = "false"
            else:
                name, pin = driver
                if name == "port":
                    source = f"port:{pin}"
                else:
                    master, connections = design.instances[name]
                    kind = design.cells[master]["kind"]
                    if kind == "flop":
                        source = f"reg:{register_name(name)}"
                        function = design.cells[master]["functions"].get(pin, "IQN")
                        if not ("IQN" in function or pin.startswith("QN")):
                            source = ("not", source)
                    elif kind in ("gate", "macro"):
                        source = f"{kind}:{name}/{pin}"
            if source is not None:
                if source == "false":
                    term = "false"
                elif isinstance(source, tuple):
                    self.declare(source[1])
                    term = f"(not {self.key(source[1])})"
                else:
                    self.declare(source)
                    term = self.key(source)
                self.send(f"(define-fun {self.symbol(prefix, current)} () Bool {term})")
                self.defined.add((prefix, current))
                continue
            name, pin = driver
            master, connections = design.instances[name]
            sop = parse_sop(design.cells[master]["functions"][pin])
            inputs = [] if sop in ("0", "1") else sorted({literal for product in sop for literal, _ in product})
            if not expanded:
                stack.append((current, True))
                for input_pin in inputs:
                    input_net = connections.get(input_pin)
                    if input_net is not None and (prefix, input_net) not in self.defined:
                        stack.append((input_net, False))
                continue
            if sop in ("0", "1"):
                term = "true" if sop == "1" else "false"
            else:
                def literal(input_pin, negated):
                    input_net = connections.get(input_pin)
                    text = self.symbol(prefix, input_net) if input_net is not None else "false"
                    return f"(not {text})" if negated else text
                products = []
                for product in sop:
                    literals = [literal(input_pin, negated) for input_pin, negated in product]
                    products.append(literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})")
                term = products[0] if len(products) == 1 else f"(or {' '.join(products)})"
            self.send(f"(define-fun {self.symbol(prefix, current)} () Bool {term})")
            self.defined.add((prefix, current))
        return self.symbol(prefix, net)

    def check(self, term, assumptions=()):
        self.queries += 1
        self.send("(push 1)")
        self.send(f"(assert {term})")
        if assumptions:
            literals = [self.key(key) if value else f"(not {self.key(key)})" for key, value in assumptions]
            self.send(f"(check-sat-assuming ({' '.join(literals)}))")
        else:
            self.send("(check-sat)")
        result = self.answer()
        if result not in ("sat", "unsat"):
            raise RuntimeError(f"the SMT solver answered '{result}'")
        model = None
        if result == "sat":
            keys = sorted(self.keys)
            self.send(f"(get-value ({' '.join(self.key(key) for key in keys)}))")
            values = dict(re.findall(r"\(\|([^|]*)\| (true|false)\)", self.answer()))
            model = {key: int(values[key] == "true") for key in keys if key in values}
        self.send("(pop 1)")
        return result, model

    def proves(self, term):
        return self.check(f"(not {term})")[0] == "unsat"


# PLACEMENT OF THE BASE
def read_def_locations(path):
    locations = {}
    units = 1000
    with open(path) as handle:
        text = handle.read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units_match:
        units = int(units_match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if placed:
            name = words[1].replace("\\", "")
            locations[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units, words[2])
    pins = {}
    pin_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if pin_section:
        for entry in pin_section.group(1).split(";"):
            words = entry.split()
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if len(words) > 1 and placed:
                pins[words[1].replace("\\", "")] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return locations, pins


# LOGIC MINIMIZATION
# Prime implicants of a function of a few inputs, and a cover from them, for
# the function and its complement, so that a gate is built from whichever
# form is smaller.
def truth_of_sop(sop, inputs):
    rows = 1 << len(inputs)
    table = 0
    for row in range(rows):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        if sop == "1" or (sop != "0" and any(all(values[name] != negated for name, negated in product)
                                              for product in sop)):
            table |= 1 << row
    return table


def cover(table, inputs):
    count = len(inputs)
    rows = 1 << count
    minterms = [row for row in range(rows) if (table >> row) & 1]
    if not minterms:
        return "0"
    if len(minterms) == rows:
        return "1"
    terms = {(row, 0) for row in minterms}      # value bits, don't-care mask
    primes = set()
    while terms:
        merged = set()
        used = set()
        term_list = sorted(terms)
        for index, (value, mask) in enumerate(term_list):
            for other_value, other_mask in term_list[index + 1:]:
                if mask != other_mask:
                    continue
                difference = value ^ other_value
                if difference and not difference & (difference - 1):
                    merged.add((value & ~difference, mask | difference))
                    used.add((value, mask))
                    used.add((other_value, other_mask))
        primes |= terms - used
        terms = merged
    chosen = []
    remaining = set(minterms)
    while remaining:
        best = max(primes, key=lambda prime: (
            sum(1 for row in remaining if row & ~prime[1] == prime[0]), bin(prime[1]).count("1")))
        chosen.append(best)
        remaining -= {row for row in remaining if row & ~best[1] == best[0]}
    return [[(inputs[index], not (value >> index) & 1) for index in range(count) if not (mask >> index) & 1]
            for value, mask in chosen]


# MAPPING ONTO THE SPARE MIX
# A product of sums is mapped by a small tree cover with these cells. Each
# choice returns its cost in cells and a builder.
PRIMITIVES = {
    "inv": ("INVx2_ASAP7_75t_R", ["A"], "Y"),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "ao21": ("AO21x1_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "oa21": ("OA21x2_ASAP7_75t_R", ["A1", "A2", "B"], "Y"),
    "mux": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "buf": ("BUFx4f_ASAP7_75t_L", ["A"], "Y"),
}

# Spares that stand in for a kind, with joined pins: an AO22 is an AO21
# with B1 and B2 joined, and a NAND2 or NOR2 an inverter. The penalty in um
# keeps the kind's own cell where one is nearly as near.
STAND_INS = {
    "ao21": [("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1+B2"], "Y", 10.0)],
    "inv": [("NAND2x1_ASAP7_75t_R", ["A+B"], "Y", 10.0), ("NOR2x1_ASAP7_75t_R", ["A+B"], "Y", 10.0)],
}


class Mapper:
    """Builds cells into a list of nodes: (kind, inputs, output reference)."""

    def __init__(self):
        self.nodes = []
        self.inverted = {}

    def emit(self, kind, inputs):
        self.nodes.append((kind, inputs))
        return ("node", len(self.nodes) - 1)

    def invert(self, reference):
        if reference[0] == "const":
            return ("const", 1 - reference[1])
        if reference not in self.inverted:
            self.inverted[reference] = self.emit("inv", [reference])
        return self.inverted[reference]


def tree(sop):
    if sop in ("0", "1"):
        return ("const", int(sop))
    products = []
    for product in sop:
        literals = [("lit", name, negated) for name, negated in product]
        products.append(literals[0] if len(literals) == 1 else ("and", literals))
    return products[0] if len(products) == 1 else ("or", products)


def binary(node):
    if node[0] in ("and", "or"):
        children = [binary(child) for child in node[1]]
        while len(children) > 2:
            pairs = [(node[0], children[index:index + 2]) if index + 1 < len(children) else children[index]
                     for index in range(0, len(children), 2)]
            children = pairs
        return (node[0], children)
    return node


def is_xor(sop):
    if sop in ("0", "1") or len(sop) != 2 or any(len(product) != 2 for product in sop):
        return None
    first, second = ({name: negated for name, negated in product} for product in sop)
    if set(first) != set(second) or any(first[name] == second[name] for name in first):
        return None
    names = sorted(first)
    odd = sum(first.values()) % 2 == 1       # one literal negated in each product: XOR
    return names, odd


def direct(node, positive, inputs):
    """Cheapest build of node in the wanted polarity whose last cell is not an inverter."""
    kind = node[0]
    if kind == "const":
        value = node[1] if positive else 1 - node[1]
        return 0, lambda mapper: ("const", value)
    if kind == "lit":
        _, name, negated = node
        wanted = negated != positive
        if inputs[name].get(wanted) is not None:
            return 0, lambda mapper: inputs[name][wanted]
        return None
    a, b = node[1]

    def gate(cell, parts, polarities):
        costs = [plan(part, polarity, inputs) for part, polarity in zip(parts, polarities)]
        total = 1 + sum(cost for cost, _ in costs)
        return total, lambda mapper: mapper.emit(cell, [build(mapper) for _, build in costs])

    options = []
    if kind == "and":
        if positive:
            options.append(gate("nor2", [a, b], [False, False]))
            for first, second in ((a, b), (b, a)):
                if first[0] == "or" and len(first[1]) == 2:
                    options.append(gate("oa21", [first[1][0], first[1][1], second], [True, True, True]))
        else:
            options.append(gate("nand2", [a, b], [True, True]))
    else:
        if positive:
            options.append(gate("nand2", [a, b], [False, False]))
            if a[0] == "and" and len(a[1]) == 2 and b[0] == "and" and len(b[1]) == 2:
                options.append(gate("mux", [a[1][0], a[1][1], b[1][0], b[1][1]], [True] * 4))
            for first, second in ((a, b), (b, a)):
                if first[0] == "and" and len(first[1]) == 2:
                    options.append(gate("ao21", [first[1][0], first[1][1], second], [True, True, True]))
        else:
            options.append(gate("nor2", [a, b], [True, True]))
    return min(options, key=lambda option: option[0])


def plan(node, positive, inputs):
    """Cost and builder of node in the wanted polarity, an inverter allowed last."""
    same = direct(node, positive, inputs)
    other = direct(node, not positive, inputs)
    if same is not None and (other is None or same[0] <= other[0] + 1):
        return same
    cost, build = other
    return cost + 1, lambda mapper: mapper.invert(build(mapper))


def map_function(mapper, function_sop, inputs):
    """Builds a gate's function from spare cells over the inputs' available
    polarities, and returns the polarities of its output that exist."""
    names = sorted({name for product in function_sop for name, _ in product}) if function_sop not in ("0", "1") \
        else []
    table = truth_of_sop(function_sop, names)
    full = (1 << (1 << len(names))) - 1
    xor = is_xor(cover(table, names)) if names else None
    if xor:
        pair, odd = xor
        parity = odd
        references = []
        for name in pair:
            if inputs[name].get(True) is not None:
                references.append(inputs[name][True])
            else:
                references.append(inputs[name][False])
                parity = not parity
        return {parity: mapper.emit("xor2", references)}
    candidates = []
    for function_polarity, target in ((True, table), (False, table ^ full)):
        node = binary(tree(cover(target, names)))
        for positive in (True, False):
            cost, build = plan(node, positive, inputs)
            candidates.append((cost, function_polarity == positive, build))
    cost, polarity, build = min(candidates, key=lambda candidate: candidate[0])
    return {polarity: build(mapper)}


PRIMITIVE_TABLES = {
    "inv": lambda v: 1 - v[0],
    "nand2": lambda v: 1 - (v[0] & v[1]),
    "nor2": lambda v: 1 - (v[0] | v[1]),
    "ao21": lambda v: (v[0] & v[1]) | v[2],
    "oa21": lambda v: (v[0] | v[1]) & v[2],
    "mux": lambda v: (v[0] & v[1]) | (v[2] & v[3]),
    "xor2": lambda v: v[0] ^ v[1],
    "buf": lambda v: v[0],
}


def check_mapping(mapper, first_node, output, function_sop, inputs):
    """Every row of the gate's truth table, on the cells just built."""
    names = sorted(inputs)
    inverse = {output_: source for source, output_ in mapper.inverted.items()}
    for row in range(1 << len(names)):
        values = {}
        consistent = True
        for index, name in enumerate(names):
            bit = (row >> index) & 1
            for polarity, reference_ in inputs[name].items():
                if reference_ is None:
                    continue
                value = bit if polarity else 1 - bit
                if reference_[0] == "const" and reference_[1] != value or values.get(reference_, value) != value:
                    consistent = False
                values[reference_] = value
        if not consistent:
            continue
        node_values = {}

        def read(reference):
            if reference[0] == "const":
                return reference[1]
            if reference[0] == "node" and reference[1] >= first_node and reference[1] in node_values:
                return node_values[reference[1]]
            if reference in values:
                return values[reference]
            if reference in inverse:
                return 1 - read(inverse[reference])
            raise KeyError(reference)

        for index in range(first_node, len(mapper.nodes)):
            kind, node_inputs = mapper.nodes[index]
            try:
                node_values[index] = PRIMITIVE_TABLES[kind]([read(reference) for reference in node_inputs])
            except KeyError:
                continue
        expected = truth_of_sop(function_sop, names) >> row & 1
        for polarity, reference_ in output.items():
            if read(reference_) != (expected if polarity else 1 - expected):
                raise RuntimeError(f"mapping of '{function_sop}' is wrong at row {row}")


# PATCH
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="the base layout's netlist")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--patched", required=True, help="the synthesized netlist of the patched RTL")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--base-report", help="the report of the revision that made the base, if any")
    parser.add_argument("--shared-nets", action="store_true", help="change shared base nets before single registers")
    parser.add_argument("--fanout-buffers", action="store_true", help="buffer a new net of many loads by groups")
    parser.add_argument("--seed", default="eco")
    arguments = parser.parse_args()

    if arguments.base_report:
        with open(arguments.base_report) as handle:
            for line in handle:
                flop = re.match(r"flop (\S+) = (\S+) at ", line)
                if flop:
                    RENAMES[flop.group(1)] = flop.group(2).split("$")[0]

    cells = read_liberty(arguments.liberty)
    base = Design(arguments.base, cells)
    patched = Design(arguments.patched, cells)
    locations, pin_locations = read_def_locations(arguments.base_def)
    base_values = Simulator(base, arguments.seed)
    patched_values = Simulator(patched, arguments.seed)
    report = []

    def say(line):
        print(line)
        report.append(line)

    # TARGETS
    # Register data inputs and output ports whose function differs, and new
    # registers. A register that the base has and the patch lacks cannot be
    # taken out in metal.
    base_registers = {key: name for key, name in base.registers().items()
                      if not name.startswith("spare_") or name in RENAMES}
    patched_registers = patched.registers()
    changed = []
    new_registers = sorted(patched_registers[key] for key in set(patched_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        raise RuntimeError(f"the patch removes registers: {removed[:5]}")
    base_instance = {}
    for key in sorted(set(patched_registers) & set(base_registers)):
        name = patched_registers[key]
        base_instance[name] = base_registers[key]
        patched_net = patched.instances[name][1].get("D")
        base_net = base.instances[base_registers[key]][1].get("D")
        if patched_values.value(patched_net) != base_values.value(base_net):
            changed.append(name)

    # A register that reads a new register has changed, however rarely the
    # random patterns reach the path between them.
    reached = set()
    front = [net for name in new_registers for pin, net in patched.instances[name][1].items()
             if cells[patched.instances[name][0]]["pins"].get(pin) == "output"]
    seen = set(front)
    while front:
        net = front.pop()
        for name, pin in patched.loads.get(net, []):
            if name == "port":
                continue
            master, connections = patched.instances[name]
            if cells[master]["kind"] != "logic":
                if cells[master]["kind"] == "flop" and pin == "D":
                    reached.add(name)
                continue
            for output_pin, output_net in connections.items():
                if cells[master]["pins"].get(output_pin) == "output" and output_net not in seen:
                    seen.add(output_net)
                    front.append(output_net)
    changed = sorted(set(changed) | {name for name in reached if name in base_instance})
    changed_ports = [port for port, direction in patched.ports.items() if direction == "output"
                     and not port.startswith("scan_out")
                     and port in base.ports and patched_values.value(port) != base_values.value(port)]
    for name, (master, connections) in patched.instances.items():
        kind = cells[master]["kind"]
        if kind != "macro" or name not in base.instances:
            continue
        for pin, net in connections.items():
            base_net = base.instances[name][1].get(pin)
            if cells[master]["pins"].get(pin.split("[")[0]) == "input" and base_net is not None and \
                    patched_values.value(net) != base_values.value(base_net) and pin not in ("CLK", "clk"):
                raise RuntimeError(f"the patch changes the input {pin} of {name}, which is not mapped")
    if changed_ports:
        raise RuntimeError(f"the patch changes output ports, which is not mapped: {changed_ports[:5]}")
    say(f"registers changed {len(changed)}: {' '.join(changed)}")
    say(f"registers added {len(new_registers)}: {' '.join(new_registers)}")

    # A clock gate's enable is a target too, found by the solver, since an
    # enable is the OR of many terms and random patterns seldom clear it.
    changed_gates = []
    new_register_keys = {f"reg:{register_name(name)}" for name in new_registers}
    gate_solver = Solver()
    for name, (master, connections) in sorted(patched.instances.items()):
        if cells[master]["kind"] != "gate" or name not in base.instances:
            continue
        for pin, net in sorted(connections.items()):
            base_net = base.instances[name][1].get(pin)
            if cells[master]["pins"].get(pin) != "input" or pin in ("CLK", "SE") or base_net is None:
                continue
            if patched_values.value(net) == base_values.value(base_net) and \
                    not support(patched, net, {}) & new_register_keys:
                continue
            difference = f"(xor {gate_solver.cone(patched, 'p', net)} {gate_solver.cone(base, 'b', base_net)})"
            if gate_solver.check(difference)[0] == "sat":
                changed_gates.append((name, pin))
    say(f"clock gate pins changed {len(changed_gates)}: {' '.join(f'{name}/{pin}' for name, pin in changed_gates)}")

    # WITNESSES
    # Random patterns seldom meet a decode behind a wide compare (a register
    # address), so the solver finds inputs on which each changed register's
    # data differs. Each witness, and each with one input flipped, becomes a
    # pattern. A register without a witness reads a new register but keeps
    # its function, and is left as it is.
    global WIDTH
    solver = Solver()
    generator = random.Random(f"{arguments.seed}:witnesses")
    patched_support = {}
    base_support = {}
    for name in list(changed):
        patched_net = patched.instances[name][1]["D"]
        base_net = base.instances[base_instance[name]][1]["D"]
        difference = f"(xor {solver.cone(patched, 'p', patched_net)} {solver.cone(base, 'b', base_net)})"
        keys = sorted(support(patched, patched_net, patched_support) | support(base, base_net, base_support))
        found = 0
        for _ in range(WITNESSES):
            model = None
            for share in (0.5, 0.25, 0.0):
                fixed = [(key, generator.getrandbits(1)) for key in keys if generator.random() < share]
                result, model = solver.check(difference, fixed)
                if result == "sat":
                    break
            if model is None:
                break
            column = {key: model[key] for key in keys}
            COLUMNS.append(column)
            for key in keys:
                COLUMNS.append(dict(column, **{key: 1 - column[key]}))
            found += 1
        if not found:
            changed.remove(name)
            say(f"{name} reads a new register and keeps its function (proved), so it is left as it is")
    WIDTH = RANDOM_WIDTH + len(COLUMNS)
    base_values = Simulator(base, arguments.seed)
    patched_values = Simulator(patched, arguments.seed)
    say(f"patterns {WIDTH}: {RANDOM_WIDTH} random and {len(COLUMNS)} from {solver.queries} solver queries")

    # BASE NETS BY SIGNATURE
    mask = (1 << WIDTH) - 1
    by_signature = defaultdict(list)
    for net in base.driver:
        by_signature[base_values.value(net)].append(net)

    def location_of_net(net):
        name, pin = base.driver[net]
        if name == "port":
            return pin_locations.get(pin, (0.0, 0.0))
        x, y, _ = locations[name]
        return x, y

    def clock_port(design, net):
        seen = 0
        while seen < 64:
            driver = design.driver.get(net)
            if driver is None:
                return None, False
            name, pin = driver
            if name == "port":
                return pin, False
            master, connections = design.instances[name]
            if cells[master]["kind"] == "gate":
                return clock_port(design, connections["CLK"])[0], True
            net = connections.get("A")
            seen += 1
        return None, False

    # CONE EXTRACTION
    # A patched net resolves to a base net of the same function and inputs,
    # to a new register's output, or to a new gate over resolved nets.
    resolved = {}
    new_gates = []

    def match(net, anchor):
        signature = patched_values.value(net)
        keys = support(patched, net, patched_support)
        found = []
        for candidate_signature, inverted in ((signature, False), (signature ^ mask, True)):
            for candidate in by_signature.get(candidate_signature, []):
                if support(base, candidate, base_support) != keys:
                    continue
                found.append((inverted, candidate))
        if not found:
            return None
        if signature in (0, mask) or len(keys) <= EXACT_SUPPORT:
            ordered = sorted(keys)
            if len(ordered) > EXACT_SUPPORT:
                return None
            table = truth_table(patched, net, ordered)
            full = (1 << (1 << len(ordered))) - 1
            found = [(inverted, candidate) for inverted, candidate in found
                     if truth_table(base, candidate, ordered) == (table ^ full if inverted else table)]
            if not found:
                return None

        # A net on a port of the block is taken only when nothing else
        # carries the function, so that no new wire loads a port. Of the
        # rest the nearest is taken, an inverted one costing an inverter,
        # which is worth about 15 um of wire.
        def distance(entry):
            x, y = location_of_net(entry[1])
            return (entry[1] in base.ports, abs(x - anchor[0]) + abs(y - anchor[1]) + (15.0 if entry[0] else 0.0))
        inverted, candidate = min(found, key=distance)
        return ("base", candidate, inverted)

    def resolve(net, anchor):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None:
                resolved[current] = ("const", 0)
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                resolved[current] = ("base", current, False)
                stack.pop()
                continue
            master, connections = patched.instances[name]
            kind = cells[master]["kind"]
            if kind == "flop":
                if name in base_instance:
                    base_net = base.instances[base_instance[name]][1].get("QN")
                    resolved[current] = ("base", base_net, False)
                else:
                    resolved[current] = ("register", name)
                stack.pop()
                continue
            if kind in ("gate", "macro"):
                resolved[current] = ("base", base.instances[name][1][pin], False)
                stack.pop()
                continue
            found = match(current, anchor)
            if found:
                resolved[current] = found
                stack.pop()
                continue
            inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                      if cells[master]["pins"].get(input_pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in resolved]
            if missing:
                stack.extend(missing)
                continue
            resolved[current] = ("gate", name)
            new_gates.append(name)
            stack.pop()

    # A spare that an earlier revision wired, to any input other than a tie
    # or to any load, is no longer free.
    def used(name):
        master, connections = base.instances[name]
        for pin, net in connections.items():
            direction = cells[master]["pins"].get(pin)
            if direction == "output" and cells[master]["kind"] == "logic" and base.loads.get(net):
                return True
            if direction == "input" and pin not in ("CLK", "SE", "SI"):
                driver = base.driver.get(net)
                if driver is None or not re.search(r"_tie(lo|hi)(_\d+)?$", driver[0]):
                    return True
        return name in RENAMES

    banks = {}
    for name, (x, y, master) in locations.items():
        bank = re.match(r"spare_(core|reg)_bank_flop_(\d+)$", name)
        if bank and not used(name):
            banks.setdefault(f"clk_{bank.group(1)}", []).append((int(bank.group(2)), name, x, y))
    register_spares = {}
    for name in new_registers:
        clock, gated = clock_port(patched, patched.instances[name][1]["CLK"])
        if clock not in banks or gated:
            raise RuntimeError(f"new register {name} is clocked from {clock}{' through a gate' if gated else ''}, "
                               "and only the ungated banks can take it")
        number, spare, x, y = sorted(banks[clock])[0]
        banks[clock].remove((number, spare, x, y))
        register_spares[name] = (spare, x, y)

    # RECTIFICATION
    # A changed register keeps its old data net and takes only the
    # difference, where that is a base function G, or G gating one new
    # register. G is a base net or the AND of two nets of the old cone,
    # found by signature and proved by the solver, and so is the whole new
    # function. A register that fits neither gets its patched cone.
    new_keys = {f"reg:{register_name(name)}": name for name in new_registers}

    def distance_to(net, place):
        x, y = location_of_net(net)
        return abs(x - place[0]) + abs(y - place[1])

    def cone_nets(net):
        nets = []
        seen_nets = {net}
        front = [net]
        while front and len(nets) < 4000:
            current = front.pop()
            nets.append(current)
            driver = base.driver.get(current)
            if driver is None or driver[0] == "port":
                continue
            master, connections = base.instances[driver[0]]
            if cells[master]["kind"] != "logic":
                continue
            for input_pin, input_net in connections.items():
                if cells[master]["pins"].get(input_pin) == "input" and input_net not in seen_nets:
                    seen_nets.add(input_net)
                    front.append(input_net)
        return nets

    # The nets of the changed registers' old cones, and those driven within
    # the reach of the register.
    old_cones = set()
    for name in changed:
        old_cones.update(cone_nets(base.instances[base_instance[name]][1]["D"]))

    tainted = set()

    def nearby_nets(place):
        nets = set(old_cones)
        for net, (driver, pin) in base.driver.items():
            if driver != "port" and driver in locations and net not in tainted and \
                    abs(locations[driver][0] - place[0]) + abs(locations[driver][1] - place[1]) <= REGISTER_REACH:
                nets.add(net)
        return sorted(nets)

    def literal_term(net, inverted):
        term = solver.cone(base, "b", net)
        return f"(not {term})" if inverted else term


    def nets_term(terms):
        return [literal_term(net, inverted) for net, inverted in terms]

    # SHARED RECTIFICATION
    # Where one base net reaches several changed registers, or a clock
    # gate's enable, and a change of that net alone gives every pin that it
    # reaches its patched function, the net is changed once: it becomes
    # N & !G or N | G, with G a base net, a new register or the AND of up to
    # three of them, and every load of N moves to the new net. The nets that
    # N reaches change function, so no later match may take them.
    patched_of = {base_name: name for name, base_name in base_instance.items()}

    def forward(net, limit=400):
        pins, nets, front = [], {net}, [net]
        while front:
            current = front.pop()
            for name, pin in base.loads.get(current, []):
                if name == "port":
                    pins.append(("port", pin))
                    continue
                master, connections = base.instances[name]
                if cells[master]["kind"] != "logic":
                    pins.append((name, pin))
                    continue
                for output_pin, output_net in connections.items():
                    if cells[master]["pins"].get(output_pin) == "output" and output_net not in nets:
                        nets.add(output_net)
                        front.append(output_net)
            if len(pins) > limit:
                return None, None
        return pins, nets - {net}

    def pin_nets(pin_entry):
        name, pin = pin_entry
        if name == "port":
            return pin, pin
        master, connections = base.instances[name]
        if cells[master]["kind"] == "flop":
            if name not in patched_of:
                return connections.get(pin), None
            return connections.get(pin), patched.instances[patched_of[name]][1].get(pin)
        entry = patched.instances.get(name)
        return connections.get(pin), entry[1].get(pin) if entry else None

    class Forced(Simulator):
        def __init__(self, net, value):
            super().__init__(base, arguments.seed)
            self.values[net] = value

    targets = {(base_instance[name], "D"): name for name in changed}
    targets.update({(name, pin): f"{name}/{pin}" for name, pin in changed_gates})
    counts = defaultdict(int)
    for (name, pin) in targets:
        start = base.instances[name][1][pin]
        depth = {start: 0}
        front = [start]
        while front:
            current = front.pop()
            counts[current] += 1
            driver = base.driver.get(current)
            if driver is None or driver[0] == "port" or depth[current] >= 6:
                continue
            master, connections = base.instances[driver[0]]
            if cells[master]["kind"] != "logic":
                continue
            for input_pin, input_net in connections.items():
                if cells[master]["pins"].get(input_pin) == "input" and input_net not in depth:
                    depth[input_net] = depth[current] + 1
                    front.append(input_net)
    gate_nets = {base.instances[name][1][pin] for name, pin in changed_gates}
    candidates = sorted((net for net, count in counts.items() if count >= 2 or net in gate_nets),
                        key=lambda net: (-counts[net], len(base.loads.get(net, [])), net))[:300]
    register_literals = []
    for name in new_registers:
        value = patched_values.source(f"reg:{register_name(name)}")
        register_literals += [(value, ("register", name, False)), (value ^ mask, ("register", name, True))]

    def literal_value(literal):
        kind, ref, inverted = literal
        value = base_values.value(ref) if kind == "net" else patched_values.source(f"reg:{register_name(ref)}")
        return value ^ mask if inverted else value

    def literal_smt(literal):
        kind, ref, inverted = literal
        term = solver.cone(base, "b", ref) if kind == "net" else solver.key(f"reg:{register_name(ref)}")
        return f"(not {term})" if inverted else term

    # Logic depth from registers and ports, so that G is taken from early
    # nets rather than from the end of a path.
    depths = {}

    def depth_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            driver = base.driver.get(current)
            if driver is None or driver[0] == "port" or cells[base.instances[driver[0]][0]]["kind"] != "logic":
                depths[current] = 0
                stack.pop()
                continue
            master, connections = base.instances[driver[0]]
            inputs = [input_net for input_pin, input_net in connections.items()
                      if cells[master]["pins"].get(input_pin) == "input"]
            missing = [input_net for input_net in inputs if input_net not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[current] = 1 + max((depths[input_net] for input_net in inputs), default=0)
            stack.pop()
        return depths[net]

    # Accepted changes, as each new net's signature and term. A later
    # candidate is analysed and proved with them in place, and may not lie
    # upstream of one, whose proof would no longer hold.
    shared = []
    fixed_targets = set()
    accepted = {}

    def select_value(terms):
        value = mask
        for literal in terms:
            value &= literal_value(literal)
        return value

    def select_smt(terms):
        select = [literal_smt(literal) for literal in terms]
        return select[0] if len(select) == 1 else f"(and {' '.join(select)})"

    def try_candidate(attempt, net, gate_phase):
        pins, downstream = forward(net)
        if pins is None or any(other in downstream for other in accepted):
            return False
        reached_targets = [pin_entry for pin_entry in pins if pin_entry in targets and pin_entry not in fixed_targets]
        gate_pins = {(name, pin) for name, pin in changed_gates}
        if not gate_phase:
            if len(reached_targets) < 2 or any(pin_entry in fixed_targets for pin_entry in pins):
                return False
            pins = [pin_entry for pin_entry in pins if pin_entry not in gate_pins]
            reached_targets = [pin_entry for pin_entry in reached_targets if pin_entry not in gate_pins]
        elif not reached_targets:
            return False
        pairs = [pin_nets(pin_entry) for pin_entry in pins]
        if any(patched_net is None for _, patched_net in pairs):
            return False

        class Overridden(Simulator):
            def __init__(self, forced=None):
                super().__init__(base, arguments.seed)
                for other, (signature, _) in accepted.items():
                    self.values[other] = signature
                if forced is not None:
                    self.values[net] = forced

        low, high, plain = Overridden(0), Overridden(mask), Overridden()
        good_low, good_high = mask, mask
        for base_net, patched_net in pairs:
            wanted = patched_values.value(patched_net)
            good_low &= ~(low.value(base_net) ^ wanted)
            good_high &= ~(high.value(base_net) ^ wanted)
        if (good_low | good_high) & mask != mask:
            return False
        value = plain.value(net)
        must_high, must_low = good_high & ~good_low & mask, good_low & ~good_high & mask
        place = location_of_net(net)
        options = [(signature, ("net", other, inverted)) for other in nearby_nets(place)
                   if other not in tainted and other not in downstream and other != net and other not in accepted
                   for signature, inverted in ((base_values.value(other), False),
                                               (base_values.value(other) ^ mask, True))] + register_literals
        for form in ("clear", "set"):
            if form == "clear" and must_high & ~value:
                continue
            if form == "set" and must_low & value:
                continue
            ones, zeros = (must_low & value, must_high) if form == "clear" else (must_high & ~value, must_low)
            covering = [(signature, literal) for signature, literal in options if not ones & ~signature]
            terms, left = [], zeros
            while left and len(terms) < 3 and covering:
                signature, literal = max(covering, key=lambda entry: (
                    (left & ~entry[0]).bit_count(),
                    -depth_of(entry[1][1]) if entry[1][0] == "net" else 0,
                    -distance_to(entry[1][1], place) if entry[1][0] == "net" else 0.0))
                if not left & ~signature:
                    break
                terms.append(literal)
                left &= signature
            if left or not terms:
                continue
            # The proof's prefix holds every accepted change, and a second
            # one the candidate's too.
            before, after = f"r{attempt}", f"s{attempt}"
            for prefix in (before, after):
                for other, (_, term) in accepted.items():
                    solver.send(f"(define-fun {solver.symbol(prefix, other)} () Bool {term})")
                    solver.defined.add((prefix, other))
            old_term = solver.cone(base, before, net)
            select = select_smt(terms)
            new_term = f"(and {old_term} (not {select}))" if form == "clear" else f"(or {old_term} {select})"
            solver.send(f"(define-fun {solver.symbol(after, net)} () Bool {new_term})")
            solver.defined.add((after, net))
            if not all(solver.proves(f"(= {solver.cone(base, after, base_net)} "
                                     f"{solver.cone(patched, 'p', patched_net)})") for base_net, patched_net in pairs):
                continue
            selected = select_value(terms)
            accepted[net] = ((value & ~selected if form == "clear" else value | selected) & mask, new_term)
            clock = None
            for name, _ in reached_targets:
                patched_name = patched_of.get(name, name)
                clock = clock_port(patched, patched.instances[patched_name][1]["CLK"])[0]
                if clock:
                    break
            shared.append((net, form, terms, clock))
            fixed_targets.update(reached_targets)
            tainted.update(downstream)
            say(f"shared: {net} becomes {net} {'and not' if form == 'clear' else 'or'} "
                f"{' and '.join(('!' if inverted else '') + (ref if kind == 'net' else ref + '/QN') for kind, ref, inverted in terms)}"
                f" for {len(reached_targets)} targets of {len(pins)} pins (proved)")
            return True
        return False

    if arguments.shared_nets:
        for attempt, net in enumerate(candidates):
            if net not in tainted and net not in gate_nets and set(targets) - fixed_targets:
                try_candidate(attempt, net, False)
        for attempt, (name, pin) in enumerate(changed_gates, start=len(candidates)):
            if (name, pin) not in fixed_targets:
                try_candidate(attempt, base.instances[name][1][pin], True)
    unfixed_gates = [f"{name}/{pin}" for name, pin in changed_gates if (name, pin) not in fixed_targets]
    if unfixed_gates:
        raise RuntimeError(f"the patch changes clock gate pins that no shared change gives: {unfixed_gates}")
    changed = [name for name in changed if (base_instance[name], "D") not in fixed_targets]
    for signature in list(by_signature):
        by_signature[signature] = [net for net in by_signature[signature] if net not in tainted]
    old_cones -= tainted

    def rectify(name):
        place = locations[base_instance[name]][:2]
        patched_net = patched.instances[name][1]["D"]
        old = base.instances[base_instance[name]][1]["D"]
        new_term = solver.cone(patched, "p", patched_net)
        old_term = solver.cone(base, "b", old)
        difference = f"(xor {new_term} {old_term})"
        fresh = sorted(key for key in support(patched, patched_net, patched_support) if key in new_keys)
        if len(fresh) > 1:
            return f"its difference reads {len(fresh)} new registers"
        gate_key = fresh[0] if fresh else None
        gate_value = None
        if gate_key:
            for value in (1, 0):
                if solver.check(difference, [(gate_key, 1 - value)])[0] == "unsat":
                    gate_value = value
                    break
            if gate_value is None:
                return f"its difference is not gated by {gate_key}"
        assumptions = [(gate_key, gate_value)] if gate_key else []
        if gate_key:

            class Gated(Simulator):
                def source(self, key):
                    return (mask if gate_value else 0) if key == gate_key else super().source(key)

            wanted = Gated(patched, arguments.seed).value(patched_net) ^ base_values.value(old)
        else:
            wanted = patched_values.value(patched_net) ^ base_values.value(old)

        # A failed proof's counterexample joins the patterns of the next round.
        def holds(terms):
            literals = nets_term(terms)
            conjunction = literals[0] if len(literals) == 1 else f"(and {' '.join(literals)})"
            result, model = solver.check(f"(xor {conjunction} {difference})", assumptions)
            if result == "sat":
                keys = set(support(patched, patched_net, patched_support)) | support(base, old, base_support)
                for net, _ in terms:
                    keys |= support(base, net, base_support)
                counterexamples.append({key: model[key] for key in keys if key in model})
            return result == "unsat"

        choice = None
        singles = [(inverted, net) for signature, inverted in ((wanted, False), (wanted ^ mask, True))
                   for net in by_signature.get(signature, [])]
        for inverted, net in sorted(singles, key=lambda entry: distance_to(entry[1], place))[:8]:
            if holds([(net, inverted)]):
                choice = [(net, inverted)]
                break
        # A select that an earlier register took is shared where it fits.
        for earlier in chosen_before:
            if choice is not None:
                break
            product = mask
            for net, inverted in earlier:
                product &= base_values.value(net) ^ (mask if inverted else 0)
            if product == wanted and holds(list(earlier)):
                choice = list(earlier)
        # Else G is the AND of nearby nets that are 1 wherever G is: the
        # net that is 0 on most of G's remaining zeros is taken first, the
        # nearer of equals.
        if choice is None:
            covers = {}
            for net in nearby_nets(place):
                value = base_values.value(net)
                for inverted in (False, True):
                    signature = value ^ mask if inverted else value
                    if wanted & ~signature & mask == 0 and signature not in covers:
                        covers[signature] = (net, inverted)
            zeros = ~wanted & mask
            terms = []
            while zeros and len(terms) < 8:
                best = max(covers, key=lambda signature: (
                    (zeros & ~signature).bit_count(), -distance_to(covers[signature][0], place)))
                if not zeros & ~best:
                    break
                terms.append(covers[best])
                zeros &= best
            if not zeros and holds(terms):
                choice = terms
        if choice is None:
            return "no base net or AND of nearby nets gives its difference"
        chosen_before.setdefault(tuple(choice), None)

        # Where the difference only sets or only clears the old value, an
        # AND-OR or OR-AND takes it, else an XOR.
        if solver.check(f"(and {old_term} {difference})")[0] == "unsat":
            form = "set"
        elif solver.check(f"(and (not {old_term}) {difference})")[0] == "unsat":
            form = "clear"
        else:
            form = "flip"
        select = nets_term(choice)
        if gate_key:
            select.append(solver.key(gate_key) if gate_value else f"(not {solver.key(gate_key)})")
        select = select[0] if len(select) == 1 else f"(and {' '.join(select)})"
        rebuilt = {"set": f"(or {old_term} {select})", "clear": f"(and {old_term} (not {select}))",
                   "flip": f"(xor {old_term} {select})"}[form]
        if not solver.proves(f"(= {rebuilt} {new_term})"):
            raise RuntimeError(f"the rectification of {name} does not give the patched function")
        rectified[name] = (old, choice, (new_keys[gate_key], gate_value) if gate_key else None, form)
        return (f"old data {old}, {form} by {' and '.join(('!' if inverted else '') + net for net, inverted in choice)}"
                f"{' and ' + ('' if gate_value else '!') + new_keys[gate_key] + '/QN' if gate_key else ''} (proved)")

    # Rounds of search, each failed proof refining the patterns.
    for refinement in range(REFINEMENTS + 1):
        rectified = {}
        chosen_before = {}
        counterexamples = []
        outcomes = {name: rectify(name) for name in changed}
        if len(rectified) == len(changed) or not counterexamples or refinement == REFINEMENTS:
            break
        for column in counterexamples:
            COLUMNS.append(column)
            for key in column:
                COLUMNS.append(dict(column, **{key: 1 - column[key]}))
        WIDTH = RANDOM_WIDTH + len(COLUMNS)
        mask = (1 << WIDTH) - 1
        base_values = Simulator(base, arguments.seed)
        patched_values = Simulator(patched, arguments.seed)
        by_signature = defaultdict(list)
        for net in base.driver:
            if net not in tainted:
                by_signature[base_values.value(net)].append(net)
        say(f"refinement {refinement + 1}: {len(counterexamples)} counterexamples, patterns {WIDTH}")
    for name in changed:
        say(f"{'rectified' if name in rectified else 'not rectified'} {name}: {outcomes[name]}")
    for name in changed:
        if name in rectified:
            continue
        x, y, _ = locations[base_instance[name]]
        before = len(new_gates)
        resolve(patched.instances[name][1]["D"], (x, y))
        say(f"cone of {name}: {len(new_gates) - before} new gates")
    for name in new_registers:
        _, x, y = register_spares[name]
        before = len(new_gates)
        resolve(patched.instances[name][1]["D"], (x, y))
        say(f"cone of {name}: {len(new_gates) - before} new gates")
    say(f"patched gates to build {len(new_gates)}")
    for net, entry in sorted(resolved.items()):
        if entry[0] == "base":
            say(f"cut {net} = {'!' if entry[2] else ''}{entry[1]}")

    # CELLS FROM THE SPARE MIX
    mapper = Mapper()
    references = {}

    def forms(net):
        entry = resolved[net]
        if entry[0] == "base":
            available = {not entry[2]: ("net", entry[1])}
        elif entry[0] == "register":
            available = {True: ("register", entry[1])}
        elif entry[0] == "const":
            return {True: entry, False: ("const", 1 - entry[1])}
        else:
            available = dict(references[net])
        for polarity, reference_ in list(available.items()):
            if reference_ in mapper.inverted:
                available[not polarity] = mapper.inverted[reference_]
        return available

    # A register's data pin takes the signal itself.
    def reference(net):
        available = forms(net)
        if available.get(True) is not None:
            return available[True]
        return mapper.invert(available[False])

    ordered_gates = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        master, connections = patched.instances[name]
        for input_pin, input_net in connections.items():
            if cells[master]["pins"].get(input_pin) == "input" and resolved.get(input_net, ("",))[0] == "gate":
                visit(resolved[input_net][1])
        ordered_gates.append(name)

    for name in new_gates:
        visit(name)
    for name in ordered_gates:
        master, connections = patched.instances[name]
        outputs = [pin for pin in connections if cells[master]["pins"].get(pin) == "output"]
        if len(outputs) != 1:
            raise RuntimeError(f"gate {name} ({master}) has {len(outputs)} outputs")
        output_pin = outputs[0]
        function_sop = parse_sop(cells[master]["functions"][output_pin])
        inputs = {pin: forms(net) for pin, net in connections.items() if cells[master]["pins"].get(pin) == "input"}
        first = len(mapper.nodes)
        output = map_function(mapper, function_sop, inputs)
        check_mapping(mapper, first, output, function_sop, inputs)
        references[connections[output_pin]] = output

    # The rectified registers' cells, a pair's AND built once for all.
    def with_inverses(available):
        for polarity, reference_ in list(available.items()):
            if reference_ in mapper.inverted:
                available[not polarity] = mapper.inverted[reference_]
        return available

    def build(function_sop, inputs):
        first = len(mapper.nodes)
        output = map_function(mapper, function_sop, inputs)
        check_mapping(mapper, first, output, function_sop, inputs)
        return with_inverses(output)

    selects = {}
    rectified_references = {}
    first_rectifying = len(mapper.nodes)
    for name, (old, choice, register, form) in sorted(rectified.items()):
        key = tuple(choice)
        if key not in selects:
            if len(choice) == 1:
                net, inverted = choice[0]
                selects[key] = {not inverted: ("net", net)}
            else:
                letters = "abcd"[:len(choice)]
                selects[key] = build([[(letter, False) for letter in letters]],
                                     {letter: {not inverted: ("net", net)}
                                      for letter, (net, inverted) in zip(letters, choice)})
        inputs = {"o": {True: ("net", old)}, "g": with_inverses(dict(selects[key]))}
        select = [("g", False)]
        if register:
            inputs["n"] = {True: ("register", register[0])}
            select.append(("n", not register[1]))
        if form == "set":
            function_sop = [select, [("o", False)]]
        elif form == "clear":
            function_sop = [[("o", False), (letter, True)] for letter, _ in select]
        elif len(select) == 1:
            function_sop = [[("o", False), ("g", True)], [("o", True), ("g", False)]]
        else:
            function_sop = [[("o", False), ("g", True)], [("o", False), ("n", not select[1][1])],
                            [("o", True), ("g", False), select[1]]]
        output = build(function_sop, inputs)
        rectified_references[name] = output[True] if output.get(True) is not None else mapper.invert(output[False])
    # Where an inverter drives a net, its input is the net's other polarity.
    def both_polarities(reference_, positive):
        available = {positive: reference_}
        if reference_[0] == "net" and arguments.shared_nets:
            driver = base.driver.get(reference_[1])
            if driver and driver[0] != "port":
                master, connections = base.instances[driver[0]]
                if cells[master]["kind"] == "logic" and cells[master]["functions"].get(driver[1], "").strip() in ("(!A)", "!A"):
                    available[not positive] = ("net", connections["A"])
        return with_inverses(available)

    shared_references = []
    for net, form, terms, clock in shared:
        letters = "abc"[:len(terms)]
        inputs = {"o": both_polarities(("net", net), True)}
        for letter, (kind, ref, inverted) in zip(letters, terms):
            inputs[letter] = both_polarities((kind, ref), not inverted)
        if form == "clear":
            function_sop = [[("o", False), (letter, True)] for letter in letters]
        else:
            function_sop = [[(letter, False) for letter in letters], [("o", False)]]
        output = build(function_sop, inputs)
        shared_references.append(output[True] if output.get(True) is not None else mapper.invert(output[False]))
    say(f"rectifying gates {len(mapper.nodes) - first_rectifying} for {len(rectified)} registers and "
        f"{len(shared)} shared nets, "
        f"patched cones' gates {first_rectifying}")

    # PLACEMENT ESTIMATE
    # Each new cell goes to the mean of the places it connects to, repeated
    # until it settles; fixed places are base drivers, register pins and
    # the bank flops.
    sinks = []                          # (reference, place) of every fixed load of a new signal
    sink_clocks = []
    for name in changed:
        x, y, _ = locations[base_instance[name]]
        data = rectified_references[name] if name in rectified else reference(patched.instances[name][1]["D"])
        sinks.append((data, (base_instance[name], "D"), (x, y)))
        sink_clocks.append(clock_port(patched, patched.instances[name][1]["CLK"])[0])
    for name in new_registers:
        spare, x, y = register_spares[name]
        sinks.append((reference(patched.instances[name][1]["D"]), (spare, "D"), (x, y)))
        sink_clocks.append(clock_port(patched, patched.instances[name][1]["CLK"])[0])
    for (net, _, _, clock), data in zip(shared, shared_references):
        for name, pin in base.loads.get(net, []):
            if name == "port":
                raise RuntimeError(f"shared net {net} drives the port {pin}")
            x, y, _ = locations[name]
            sinks.append((data, (name, pin), (x, y)))
            sink_clocks.append(clock)

    # A cell whose signal reaches a clk_core register is timed at the core
    # period, so it is placed first and its wires get buffers.
    core_nodes = set()
    front = [sink[0][1] for sink, clock in zip(sinks, sink_clocks) if clock == "clk_core" and sink[0][0] == "node"]
    while front:
        index = front.pop()
        if index in core_nodes:
            continue
        core_nodes.add(index)
        front += [node_input[1] for node_input in mapper.nodes[index][1] if node_input[0] == "node"]
    core_sources = {node_input for index in core_nodes for node_input in mapper.nodes[index][1]}
    core_sources |= {sink[0] for sink, clock in zip(sinks, sink_clocks) if clock == "clk_core"}

    def fixed_place(reference_):
        if reference_[0] == "net":
            return location_of_net(reference_[1])
        if reference_[0] == "register":
            spare, x, y = register_spares[reference_[1]]
            return (x, y)
        return None

    positions = {}
    all_places = [place for _, _, place in sinks]
    centre = (sum(x for x, _ in all_places) / len(all_places), sum(y for _, y in all_places) / len(all_places))
    for index in range(len(mapper.nodes)):
        positions[index] = centre
    fanout = defaultdict(list)
    for index, (kind, node_inputs) in enumerate(mapper.nodes):
        for node_input in node_inputs:
            if node_input[0] == "node":
                fanout[node_input[1]].append(index)
    node_sinks = defaultdict(list)
    for node_reference, _, place in sinks:
        if node_reference[0] == "node":
            node_sinks[node_reference[1]].append(place)
    for _ in range(50):
        for index, (kind, node_inputs) in enumerate(mapper.nodes):
            places = []
            for node_input in node_inputs:
                place = positions[node_input[1]] if node_input[0] == "node" else fixed_place(node_input)
                if place:
                    places.append(place)
            places += [positions[other] for other in fanout[index]] + node_sinks[index]
            if places:
                positions[index] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Core-period cells stand by the bank, where their registers are, but
    # for those that read base nets only, which stand by their drivers, so
    # that one buffered wire crosses the block.
    bank_places = [(x, y) for entries in banks.values() for _, _, x, y in entries] + \
        [(x, y) for _, x, y in register_spares.values()]
    bank_centre = (sum(x for x, _ in bank_places) / len(bank_places), sum(y for _, y in bank_places) / len(bank_places))
    for index in core_nodes:
        node_inputs = mapper.nodes[index][1]
        if all(node_input[0] == "net" for node_input in node_inputs):
            places = [fixed_place(node_input) for node_input in node_inputs]
            positions[index] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        else:
            positions[index] = bank_centre

    # SPARE ASSIGNMENT
    free = defaultdict(list)
    for name, (x, y, master) in locations.items():
        if re.match(r"spare_g\d+_\d+_", name) and not name.endswith(("_tielo", "_tiehi")) and not used(name):
            free[master].append((name, x, y))
    ties = {name[:-len("_tielo")]: (x, y) for name, (x, y, master) in locations.items()
            if re.match(r"spare_g\d+_\d+_tielo$", name)}
    assigned = {}

    cell_pins = {}
    cell_output = {}

    # A node takes the nearest spare of its kind or of a stand-in, a
    # stand-in counting as further away by its penalty.
    def take(kind, place):
        choices = []
        for master, pins, output, penalty in [PRIMITIVES[kind] + (0.0,)] + STAND_INS.get(kind, []):
            for entry in free[master]:
                choices.append((abs(entry[1] - place[0]) + abs(entry[2] - place[1]) + penalty, entry, master,
                                pins, output))
        if not choices:
            raise RuntimeError(f"no spare for {kind} left")
        _, best, master, pins, output = min(choices, key=lambda choice: choice[0])
        free[master].remove(best)
        return best, pins, output

    order = sorted(range(len(mapper.nodes)), key=lambda index: (
        index not in core_nodes, -len(node_sinks[index]) - len(fanout[index])))
    for index in order:
        kind, _ = mapper.nodes[index]
        assigned[index], cell_pins[index], cell_output[index] = take(kind, positions[index])

    # Each cell then moves, in turn, to a spare near the mean of the cells,
    # pins and registers that it connects to, free or held by a cell of a
    # kind that can take its spare in turn, where that shortens the wires.
    def connected_places(index):
        places = []
        for node_input in mapper.nodes[index][1]:
            if node_input[0] == "node":
                places.append(assigned[node_input[1]][1:])
            elif fixed_place(node_input):
                places.append(fixed_place(node_input))
        places += [assigned[other][1:] for other in fanout[index]] + node_sinks[index]
        return places

    def cost(index, place):
        return sum(abs(x - place[0]) + abs(y - place[1]) for x, y in connected_places(index))

    def options(kind):
        return {option[0]: option for option in [PRIMITIVES[kind] + (0.0,)] + STAND_INS.get(kind, [])}

    def settle(index, entry, master):
        _, pins, output, _ = options(mapper.nodes[index][0])[master]
        assigned[index], cell_pins[index], cell_output[index] = entry, pins, output
        holder[entry[0]] = index

    masters = {name: master for name, (_, _, master) in locations.items()}
    holder = {entry[0]: index for index, entry in assigned.items()}
    spares_by_name = {entry[0]: entry for entries in free.values() for entry in entries}
    spares_by_name.update({entry[0]: entry for entry in assigned.values()})
    for _ in range(PLACEMENT_ROUNDS):
        for index in order:
            places = connected_places(index)
            if not places:
                continue
            target = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            kind = mapper.nodes[index][0]
            own = options(kind)
            current = assigned[index]
            nearest = sorted((entry for entry in spares_by_name.values() if masters[entry[0]] in own),
                             key=lambda entry: abs(entry[1] - target[0]) + abs(entry[2] - target[1]))[:6]
            for entry in nearest:
                if entry[0] == current[0]:
                    break
                other = holder.get(entry[0])
                penalty = own[masters[entry[0]]][3] - own[masters[current[0]]][3]
                if other is None:
                    if cost(index, entry[1:]) + penalty < cost(index, current[1:]):
                        free[masters[entry[0]]].remove(entry)
                        free[masters[current[0]]].append(current)
                        del holder[current[0]]
                        settle(index, entry, masters[entry[0]])
                        break
                    continue
                theirs = options(mapper.nodes[other][0])
                if masters[current[0]] not in theirs:
                    continue
                penalty += theirs[masters[current[0]]][3] - theirs[masters[entry[0]]][3]
                before = cost(index, current[1:]) + cost(other, entry[1:])
                after = cost(index, entry[1:]) + cost(other, current[1:])
                if after + penalty < before:
                    master_here, master_there = masters[current[0]], masters[entry[0]]
                    settle(index, entry, master_there)
                    settle(other, current, master_here)
                    break

    # Every cell's spare must be of the master whose pins it is wired by.
    for index, (kind, _) in enumerate(mapper.nodes):
        master = locations[assigned[index][0]][2]
        option = options(kind).get(master)
        if option is None or option[1] != cell_pins[index] or option[2] != cell_output[index]:
            raise RuntimeError(f"spare {assigned[index][0]} ({master}) cannot be the {kind} wired by "
                               f"{cell_pins[index]}")

    # CONNECTIONS AND BUFFERS
    # A new wire longer than the reach gets spare buffers along its way, the
    # first one next to its driver.
    plan_lines = []
    net_names = {}

    def output_net(reference_):
        if reference_[0] == "net":
            return reference_[1]
        if reference_[0] == "register":
            return f"eco_{register_spares[reference_[1]][0]}_qn"
        if reference_[0] == "node":
            return f"eco_{assigned[reference_[1]][0]}_y"
        raise RuntimeError(reference_)

    def place_of(reference_):
        if reference_[0] == "node":
            _, x, y = assigned[reference_[1]]
            return (x, y)
        return fixed_place(reference_)

    loads = defaultdict(list)
    for index, (kind, node_inputs) in enumerate(mapper.nodes):
        spare, x, y = assigned[index]
        for pin, node_input in zip(cell_pins[index], node_inputs):
            loads[node_input].append((spare, pin, (x, y)))
    for node_reference, (instance, pin), place in sinks:
        loads[node_reference].append((instance, pin, place))

    # A driver takes its nearest loads directly, at most four and as much
    # wire as the reach, and a spare buffer towards the rest drives them in
    # turn, so that every new net keeps its slew. A base net gets at most
    # two new loads, so that its own paths change little.
    def drive(net, start, targets, reach, base_net):
        def distance(place, other):
            return abs(place[0] - other[0]) + abs(place[1] - other[1])

        # A new net with many loads, where the revision asks for it, drives
        # spare buffers beside the way to each group of up to 16 loads, and
        # each buffer drives its group directly, so that no load sits
        # behind a chain of buffers.
        if arguments.fanout_buffers and not base_net and len(targets) > 8:
            groups = sorted(targets, key=lambda load: (load[2][0], load[2][1]))
            size = -(-len(groups) // -(-len(groups) // 16))
            count = 0
            for first in range(0, len(groups), size):
                group = groups[first:first + size]
                centre = (sum(load[2][0] for load in group) / len(group), sum(load[2][1] for load in group) / len(group))
                buffers_free = [entry for entry in free["BUFx4f_ASAP7_75t_L"] if distance(start, entry[1:]) <= reach]
                if not buffers_free:
                    raise RuntimeError(f"no spare buffer within {reach} um of the driver of {net}")
                chosen = min(buffers_free, key=lambda entry: distance(start, entry[1:]) + distance(entry[1:], centre))
                free["BUFx4f_ASAP7_75t_L"].remove(chosen)
                next_net = f"eco_{chosen[0]}_y"
                plan_lines.append(f"connect {chosen[0]} A {net}")
                plan_lines.append(f"net {next_net}")
                plan_lines.append(f"connect {chosen[0]} Y {next_net}")
                for instance, pins, place in group:
                    for pin in pins.split("+"):
                        plan_lines.append(f"connect {instance} {pin} {next_net}")
                count += 1
            return count

        targets = sorted(targets, key=lambda load: distance(start, load[2]))
        limit = 2 if base_net else 4
        own_reach = min(reach, BASE_REACH) if base_net else reach
        direct, rest, wire = [], [], 0.0
        for load in targets:
            if len(direct) < limit and wire + distance(start, load[2]) <= own_reach:
                direct.append(load)
                wire += distance(start, load[2])
            else:
                rest.append(load)

        # A buffer must lie on the way to the farthest load, within what the
        # direct loads leave of the reach, or else beside the driver.
        def on_the_way(entry, limit, target):
            return distance(start, entry[1:]) <= limit and \
                distance(entry[1:], target) < distance(start, target) - 5.0 and \
                distance(start, entry[1:]) + distance(entry[1:], target) <= distance(start, target) + 10.0

        candidates = []
        if rest:
            target = max(rest, key=lambda load: distance(start, load[2]))[2]
            buffers_free = free["BUFx4f_ASAP7_75t_L"]
            candidates = [entry for entry in buffers_free if on_the_way(entry, max(own_reach - wire, BESIDE), target)]
            if not candidates:
                candidates = [entry for entry in buffers_free if distance(start, entry[1:]) <= BESIDE]
            if not candidates and len(rest) > 1:
                candidates = [entry for entry in buffers_free if on_the_way(entry, 2 * own_reach - wire, target)]
        for instance, pins, place in direct:
            for pin in pins.split("+"):
                plan_lines.append(f"connect {instance} {pin} {net}")
        if not rest:
            return 0
        if not candidates:
            say(f"long wire: {net} drives {len(rest)} more loads up to "
                f"{max(distance(start, place) for _, _, place in rest):.1f} um away with no spare buffer on the way")
            for instance, pins, place in rest:
                for pin in pins.split("+"):
                    plan_lines.append(f"connect {instance} {pin} {net}")
            return 0
        chosen = min(candidates, key=lambda entry: distance(entry[1:], target) + 2 * distance(start, entry[1:]))
        free["BUFx4f_ASAP7_75t_L"].remove(chosen)
        next_net = f"eco_{chosen[0]}_y"
        plan_lines.append(f"connect {chosen[0]} A {net}")
        plan_lines.append(f"net {next_net}")
        plan_lines.append(f"connect {chosen[0]} Y {next_net}")
        return 1 + drive(next_net, (chosen[1], chosen[2]), rest, reach, False)

    buffers = 0
    # The nets with the most wire take the buffers first.
    def star(source):
        start = place_of(source) if source[0] != "const" else None
        if start is None:
            return 0.0
        return sum(abs(place[0] - start[0]) + abs(place[1] - start[1]) for _, _, place in loads[source])

    for source in sorted(loads, key=lambda source: -star(source)):
        source_loads = loads[source]
        if source[0] == "const":
            for instance, pins, place in source_loads:
                group = min(ties, key=lambda tie: abs(ties[tie][0] - place[0]) + abs(ties[tie][1] - place[1]))
                for pin in pins.split("+"):
                    plan_lines.append(f"tie {instance} {pin} {group} {source[1]}")
            continue
        net = output_net(source)
        if source[0] != "net":
            plan_lines.append(f"net {net}")
            if source[0] == "node":
                spare = assigned[source[1]][0]
                plan_lines.append(f"connect {spare} {cell_output[source[1]]} {net}")
            else:
                plan_lines.append(f"connect {register_spares[source[1]][0]} QN {net}")
        start = place_of(source)
        reach = BUFFER_REACH if source in core_sources else REGISTER_REACH
        buffers += drive(net, start, source_loads, reach, source[0] == "net")

    for name in new_registers:
        plan_lines.append(f"register {register_spares[name][0]} {name}")
    used = defaultdict(int)
    for index, (kind, _) in enumerate(mapper.nodes):
        used[kind] += 1
    say(f"spare cells used: {sum(used.values())} gates ({', '.join(f'{kind} {count}' for kind, count in sorted(used.items()))}),"
        f" {buffers} buffers, {len(new_registers)} flops")
    for index, (kind, node_inputs) in enumerate(mapper.nodes):
        spare, x, y = assigned[index]
        say(f"cell {spare} {kind}{'' if spare.split('_')[-2] == kind else ' (stand-in)'} at {x:.1f} {y:.1f}")
    for name in new_registers:
        spare, x, y = register_spares[name]
        say(f"flop {spare} = {name} at {x:.1f} {y:.1f}")
    for spare, name in sorted(RENAMES.items()):
        x, y, _ = locations[spare]
        say(f"flop {spare} = {name} at {x:.1f} {y:.1f} (from the base)")
    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(plan_lines) + "\n")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()

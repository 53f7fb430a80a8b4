#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

UNITS = [
    ("filter", "filter array (``u_filter``)"),
    ("halves", "filter halves (``u_filter_halves``, R = 2 only)"),
    ("store", "store controller (``u_store``, without its SRAM wrappers)"),
    ("wrapper_port", "SRAM wrappers, port multiplexers at the macro pins"),
    ("wrapper_compare", "SRAM wrappers, BIST compare and fail flags"),
    ("wrapper_bus", "SRAM wrappers, BIST bus and pattern registers"),
    ("bs", "boundary strength (``u_bs``, without its SRAM wrappers)"),
    ("decision", "decision (``u_decision``)"),
    ("top", "register unit, BIST controller, synchronizers and top"),
    ("macros", "SRAM macros"),
]
UNIT_ORDER = {key: index for index, (key, _) in enumerate(UNITS)}

# REGISTER NAMES
TOP_INSTANCES = {"u_csr", "u_bist", "u_core_reset_sync", "u_reg_reset_sync", "u_core_sync", "u_reg_sync"}
UNIT_INSTANCES = {"u_filter": "filter", "u_store": "store", "u_bs": "bs", "u_decision": "decision"}
WRAPPER_OWNERS = {"u_store", "u_bs"}
WRAPPER_BUS = {"bist_ce_q", "bist_we_q", "bist_addr_q", "bist_check_q", "bist_clear_q", "bist_read_q",
               "pattern_even_q", "pattern_odd_q"}
WRAPPER_COMPARE = {"expected_even_q", "expected_odd_q", "compare_q", "mismatch_q", "bist_fail"}
NUMBERED = re.compile(r"_\d+_|clockgate\$_\d+")

# LIBERTY
CELL_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
LIBERTY_LINE = re.compile(
    r"\s*(cell|pin|bus|type|ff|latch|memory)\s*\(\s*\"?([^\"\s)]*)\"?\s*\)"
    r"|\s*(direction|bus_type|bit_width)\s*:\s*\"?(\w+)\"?"
    r"|\s*(clock_gating_integrated_cell)\b")

# NETLIST
DECLARATION = re.compile(r"\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*$")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\s*\.(\w+)\((.*)\)\s*,?\s*$")
NET = re.compile(r"([A-Za-z_]\w*)(?:\[(\d+)\])?$")
CONSTANT = re.compile(r"\d*'[bh][01xz]+$")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.kind = "gate"


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    types = {}
    cell = None
    pin = None
    type_name = None
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group, name, attribute, value, gating = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif group == "type":
                type_name = name
            elif group in ("pin", "bus") and cell is not None and "[" not in name:
                pin = (group, name)
            elif group in ("ff", "latch") and cell is not None and cell.kind == "gate":
                cell.kind = "register"
            elif group == "memory" and cell is not None:
                cell.kind = "macro"
            elif gating and cell is not None:
                cell.kind = "clock_gate"
            elif attribute == "bit_width" and type_name is not None:
                types[type_name] = int(value)
            elif attribute == "direction" and pin is not None:
                cell.pins[pin[1]] = value
            elif attribute == "bus_type" and pin is not None:
                cell.buses[pin[1]] = value

    # Bus widths come from the library's own types.
    for cell in cells.values():
        for bus, type_name in list(cell.buses.items()):
            if isinstance(type_name, str) and type_name in types:
                cell.buses[bus] = types[type_name]


def load_liberty(directory, extra, needed):
    cells = {}
    paths = []
    for threshold in THRESHOLDS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise NetlistError(f"no Liberty file for {group} {threshold} in {directory}")
            paths.append(found[0])
    for path in paths + list(extra):
        read_liberty(path, cells)

    # Macros have a Liberty file named after the macro.
    for name in sorted(needed - set(cells)):
        path = os.path.join(directory, name + ".lib")
        if os.path.exists(path):
            read_liberty(path, cells)
    return cells


def net_bits(expression, declared, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"{where}: unclosed concatenation")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    bits = []
    for item in items:
        if CONSTANT.match(item):
            bits.append(None)
            continue
        match = NET.match(item)
        if not match:
            raise NetlistError(f"{where}: connection '{item}' not understood")
        if item not in declared:
            raise NetlistError(f"{where}: net '{item}' is not declared")
        bits.append(item)
    return bits


def read_netlist(path):
    declared = set()
    inputs = set()
    outputs = set()
    instances = []
    module = None
    ended = False
    in_header = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if not text or (text.startswith("/*") and text.endswith("*/")) or text.startswith("//"):
                continue
            if in_header:
                in_header = not text.endswith(");")
                continue
            if current is not None:
                if text == ");":
                    instances.append(current)
                    current = None
                    continue
                match = CONNECTION.match(line)
                if not match:
                    raise NetlistError(f"{where}: line not understood inside instance {current[0]}")
                pin, expression = match.groups()
                if pin in current[2]:
                    raise NetlistError(f"{where}: pin {pin} connected twice")
                current[2][pin] = net_bits(expression, declared, where)
                continue
            if text.startswith("module "):
                if module is not None:
                    raise NetlistError(f"{where}: a second module; the netlist must be flat")
                module = text.split()[1].split("(")[0]
                in_header = not text.endswith(");")
                continue
            if text == "endmodule" and module is not None and not ended:
                ended = True
                continue
            match = DECLARATION.match(line)
            if match and module is not None and not ended:
                direction, high, low, name = match.groups()
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) >= int(low) else -1
                    bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
                declared.update(bits)
                if direction == "input":
                    inputs.update(bits)
                elif direction == "output":
                    outputs.update(bits)
                continue
            match = INSTANCE.match(line)
            if match and module is not None and not ended:
                cell, name = match.groups()
                current = (name.lstrip("\\"), cell, {})
                continue
            raise NetlistError(f"{where}: line not understood: {text[:80]}")
    if current is not None:
        raise NetlistError(f"{path}: instance {current[0]} not closed")
    if not ended:
        raise NetlistError(f"{path}: no complete module")
    return instances, inputs, outputs


def unit_of_name(name, kind):
    path = name.split("$")[0].split(".")
    first = path[0]
    if "u_sram" in path:
        index = path.index("u_sram")
        if first not in WRAPPER_OWNERS or index + 2 != len(path):
            raise NetlistError(f"{name}: SRAM wrapper outside the store and boundary-strength unit")
        leaf = re.sub(r"(\[\d+\])+$", "", path[-1])
        if kind == "macro":
            if leaf != "u_macro":
                raise NetlistError(f"{name}: macro with an unexpected name")
            return "macros"
        if leaf in WRAPPER_BUS:
            return "wrapper_bus"
        if leaf in WRAPPER_COMPARE:
            return "wrapper_compare"
        raise NetlistError(f"{name}: wrapper register not in the bus, pattern or compare groups")
    if kind == "macro":
        raise NetlistError(f"{name}: macro outside an SRAM wrapper")
    if len(path) == 1:
        return "top"
    if first in UNIT_INSTANCES:
        return UNIT_INSTANCES[first]
    if first == "g_two_rows" and path[1] == "u_filter_halves":
        return "halves"
    if first in TOP_INSTANCES or re.fullmatch(r"u_\w+_clock_gate", first):
        return "top"
    raise NetlistError(f"{name}: instance {first} belongs to no unit")


# A tie goes to the unit listed first, so that a border cell lands in the
# same unit on every run.
def majority(votes):
    return max(votes.items(), key=lambda item: (item[1], -UNIT_ORDER[item[0]]))[0]


def split_by_unit(netlist, cells):
    instances, inputs, outputs = netlist

    # PINS AND NETS
    driver = {}
    loads = collections.defaultdict(list)
    kinds = []
    input_nets = []
    for index, (name, cell_name, connections) in enumerate(instances):
        cell = cells.get(cell_name)
        if cell is None:
            raise NetlistError(f"{name}: cell {cell_name} is in no Liberty file read")
        kinds.append(cell.kind)
        input_nets.append([])
        for pin, direction in cell.pins.items():
            if direction == "internal":
                continue
            bits = connections.get(pin, [])
            width = cell.buses.get(pin, 1)
            if not isinstance(width, int):
                raise NetlistError(f"{cell_name}: width of bus {pin} not found")
            if direction not in ("input", "output"):
                raise NetlistError(f"{cell_name}: pin {pin} has direction {direction}")

            # Read data of a macro may be left open, every other pin must be
            # connected over its full width.
            open_allowed = cell.kind == "macro" and direction == "output" and not bits
            if not open_allowed and (len(bits) != width or (None in bits and direction == "output")):
                raise NetlistError(f"{name}: pin {pin} of {cell_name} is open or partly connected")
            for bit in bits:
                if bit is None:
                    continue
                if direction == "output":
                    if bit in driver or bit in inputs:
                        raise NetlistError(f"{name}: net {bit} has a second driver")
                    driver[bit] = index
                else:
                    loads[bit].append(index)
                    input_nets[index].append(bit)
        for pin in connections:
            if pin not in cell.pins:
                raise NetlistError(f"{name}: {cell_name} has no pin {pin}")

    for net, sinks in loads.items():
        if net not in driver and net not in inputs:
            raise NetlistError(f"net {net} has loads but no driver ({instances[sinks[0]][0]})")

    # A gate whose output reaches nothing points to a broken netlist, and it
    # would otherwise take a unit by the fallback below.
    for net, index in driver.items():
        if kinds[index] in ("gate", "clock_gate") and not loads.get(net) and net not in outputs:
            raise NetlistError(f"{instances[index][0]}: output net {net} drives nothing")

    # NAMED CELLS
    unit = [None] * len(instances)
    for index, (name, cell_name, _) in enumerate(instances):
        numbered = NUMBERED.fullmatch(name) is not None
        if kinds[index] in ("register", "macro"):
            if numbered:
                raise NetlistError(f"{name}: {cell_name} without a hierarchical name")
            unit[index] = unit_of_name(name, kinds[index])
        elif not numbered:
            unit[index] = unit_of_name(name, kinds[index])

    # WALK BACK FROM REGISTERS AND MACRO INPUTS
    # Every input pin of a named cell is a start, the clock pin included, so
    # that an inserted clock gate goes with the flops that it clocks.
    def start_label(index):
        return "wrapper_port" if kinds[index] == "macro" else unit[index]

    votes = collections.defaultdict(collections.Counter)
    for net, sinks in loads.items():
        source = driver.get(net)
        if source is None or unit[source] is not None:
            continue
        for sink in sinks:
            if unit[sink] is not None:
                votes[source][start_label(sink)] += 1

    tied = 0
    walked = 0
    while votes:
        level = []
        for index, counts in votes.items():
            ranked = counts.most_common(2)
            if len(ranked) == 2 and ranked[0][1] == ranked[1][1]:
                tied += 1
            unit[index] = majority(counts)
            level.append(index)
        walked += len(level)
        votes = collections.defaultdict(collections.Counter)
        for index in level:
            for bit in input_nets[index]:
                source = driver.get(bit)
                if source is not None and unit[source] is None:
                    votes[source][unit[index]] += 1

    # CELLS WITH NO REGISTER OR MACRO AHEAD
    # These drive only output ports, so each takes the unit of its drivers.
    forward = 0
    changed = True
    while changed:
        changed = False
        for index in range(len(instances)):
            if unit[index] is not None:
                continue
            counts = collections.Counter()
            for bit in input_nets[index]:
                source = driver.get(bit)
                if source is not None and unit[source] is not None and kinds[source] != "macro":
                    counts[unit[source]] += 1
            if counts:
                unit[index] = majority(counts)
                forward += 1
                changed = True

    missing = [instances[index][0] for index in range(len(instances)) if unit[index] is None]
    if missing:
        raise NetlistError(f"{len(missing)} cells without a unit, first {', '.join(missing[:5])}")

    # TOTALS
    cell_count = collections.Counter(unit)
    flop_count = collections.Counter(unit[index] for index in range(len(instances)) if kinds[index] == "register")
    if sum(cell_count.values()) != len(instances):
        raise NetlistError("unit counts do not add up to the instance count")
    notes = {
        "instances": len(instances),
        "walked": walked,
        "tied": tied,
        "forward": forward,
    }
    return cell_count, flop_count, notes


def figure(value):
    return f"{value:,}"


def print_table(labels, results):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Unit")
    for label in labels:
        print(f"     - {label}, cells")
        print(f"     - {label}, flops")
    for key, text in UNITS:
        print(f"   * - {text}")
        for cell_count, flop_count, _ in results:
            print(f"     - {figure(cell_count.get(key, 0))}")
            print(f"     - {figure(flop_count.get(key, 0))}")
    print("   * - total")
    for cell_count, flop_count, _ in results:
        print(f"     - {figure(sum(cell_count.values()))}")
        print(f"     - {figure(sum(flop_count.values()))}")
    print()
    for label, (_, _, notes) in zip(labels, results):
        print(f"{label}: {figure(notes['instances'])} instances, {figure(notes['walked'])} cells by the walk, "
              f"{figure(notes['tied'])} of them on a tied vote, {figure(notes['forward'])} by their drivers")


def main():
    parser = argparse.ArgumentParser(description="Cells and flops of a flat dbf netlist by unit.")
    parser.add_argument("netlists", nargs="+", help="flat synthesized netlists")
    parser.add_argument("--label", action="append", default=[], help="column name of each netlist, in order")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file")
    arguments = parser.parse_args()

    labels = arguments.label or [os.path.basename(os.path.dirname(os.path.abspath(path))) for path in arguments.netlists]
    if len(labels) != len(arguments.netlists):
        parser.error("give one --label per netlist")

    results = []
    try:
        netlists = [read_netlist(path) for path in arguments.netlists]
        needed = {cell for instances, _, _ in netlists for _, cell, _ in instances}
        cells = load_liberty(arguments.liberty_dir, arguments.liberty, needed)
        for netlist in netlists:
            results.append(split_by_unit(netlist, cells))
    except (NetlistError, OSError) as error:
        print(f"cells_by_unit: FAIL: {error}", file=sys.stderr)
        return 1

    print(f"Generated by scripts/cells_by_unit.py from {', '.join(arguments.netlists)}.")
    print()
    print_table(labels, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())

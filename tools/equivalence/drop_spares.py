#!/usr/bin/env python3
import argparse
import re
from collections import Counter

SPARE = re.compile(r"^\s*\S+\s+(spare_\S+)\s*\(")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without the spare cells whose outputs drive nothing.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--names", action="append", default=[],
                        help="a metal revision's plan, whose 'register SPARE NAME' lines rename used spare flops; "
                             "one for each revision below the netlist")
    args = parser.parse_args()

    # A used spare flop takes the name of the register that it implements,
    # so that the checker pairs it with the synthesized register.
    names = {}
    for path in args.names:
        with open(path) as plan:
            for line in plan:
                words = line.split()
                if words and words[0] == "register":
                    names[words[1]] = words[2]

    with open(args.netlist) as source:
        text = source.read()

    # Statements are cut at each semicolon; an instance lists its pins as
    # .PIN(net), outputs of the spare mix being QN, Y, H and L.
    statements = text.split(";")
    connections = []
    for statement in statements:
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", statement)
        connections.append([(pin, net.strip()) for pin, net in pins])
    loads = Counter()
    for pins in connections:
        for pin, net in pins:
            if pin not in ("QN", "Y", "H", "L"):
                loads[net] += 1

    # A spare goes when no pin reads any of its outputs; a tie cell goes
    # once the spares that it fed have gone, so the pass repeats.
    removed = set()
    while True:
        found = False
        for index, statement in enumerate(statements):
            match = SPARE.match(statement)
            if not match or index in removed:
                continue
            outputs = [net for pin, net in connections[index] if pin in ("QN", "Y", "H", "L")]
            if all(loads[net] == 0 for net in outputs):
                removed.add(index)
                for pin, net in connections[index]:
                    if pin not in ("QN", "Y", "H", "L"):
                        loads[net] -= 1
                found = True
        if not found:
            break

    kept = []
    for index, statement in enumerate(statements):
        if index in removed:
            continue
        match = SPARE.match(statement)
        if match and match.group(1) in names:
            start, end = match.span(1)
            statement = statement[:start] + "\\" + names[match.group(1)] + " " + statement[end:]
        kept.append(statement)
    with open(args.copy, "w") as copy:
        copy.write(";".join(kept))
    print(f"{args.netlist}: {len(removed)} unused spare cells left out, {len(names)} used spare flops renamed")


if __name__ == "__main__":
    main()

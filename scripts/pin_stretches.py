#!/usr/bin/env python3
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"no units, die area or pins section in {path}")
    scale = float(units.group(1))
    width, height = int(die.group(3)), int(die.group(4))

    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (layer and place):
            sys.exit(f"pin {name} has no layer or place in {path}")
        x, y = int(place.group(1)), int(place.group(2))
        edges = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(edges, key=edges.get)
        position = y if edge in ("west", "east") else x
        pins.append((name, edge, layer.group(1), position / scale))
    return pins


def main():
    parser = argparse.ArgumentParser(
        description="Each port's edge, layers and stretch along the edge, from the pin places of a DEF, "
        "as rows of a reStructuredText list table.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    ports = {}
    for name, edge, layer, position in read_pins(args.def_file):
        port = re.sub(r"\[\d+\]$", "", name)
        entry = ports.setdefault(port, {"edges": set(), "layers": set(), "positions": []})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["positions"].append(position)

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for port, entry in sorted(ports.items(), key=lambda item: (order[min(item[1]["edges"], key=order.get)],
                                                                min(item[1]["positions"]))):
        edges = sorted(entry["edges"], key=order.get)
        axis = "y" if edges[0] in ("west", "east") else "x"
        low, high = min(entry["positions"]), max(entry["positions"])
        stretch = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
        print(f"   * - ``{port}``")
        print(f"     - {', '.join(edges)}")
        print(f"     - {', '.join(sorted(entry['layers']))}")
        print(f"     - {stretch}")


if __name__ == "__main__":
    main()

"""Pins of a routed level from its DEF: edge, layer and order of every port, and a summary by bus."""

import argparse
import re
import sys
from collections import OrderedDict

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", re.S | re.M)


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    pins = []
    for match in PIN.finditer(section.group(2)):
        name, body = match.group(1), match.group(3)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        layer = re.search(r"\+\s+LAYER\s+(\w+)", body)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not (direction and layer and placed):
            raise ValueError(f"{path}: pin {name} has no direction, layer or placement")
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > 1.0:
            raise ValueError(f"{path}: pin {name} at ({x:.3f}, {y:.3f}) lies on no edge")
        pins.append({"name": name.replace("\\", ""), "direction": direction.group(1).lower(),
                     "edge": edge, "layer": layer.group(1), "x": x, "y": y})
    if len(pins) + text.count("USE POWER") + text.count("USE GROUND") < int(section.group(1)) - 2:
        raise ValueError(f"{path}: read {len(pins)} of {section.group(1)} pins")
    # Order along each edge: west to east on the south and north edges, south to north on the others.
    for edge in ("west", "east", "south", "north"):
        along = "x" if edge in ("south", "north") else "y"
        ranked = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])
        for index, pin in enumerate(ranked):
            pin["order"] = index
    return pins


def bus_of(name):
    match = re.match(r"^(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def summary(pins, lane_width):
    """Rows of (port, bits, direction, edge, layers, from, to) by bus, and by lane for the lane buses."""
    # A lane bus gives one row for each lane. Any other bus gives one row for each run of
    # neighbouring pins, so a bus split along its edge shows each part.
    groups = OrderedDict()
    previous = None
    for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["order"])):
        base, bit = bus_of(pin["name"])
        width = lane_width.get(base)
        if width:
            key = (base, bit // width, pin["edge"], 0)
        elif previous and previous[0] == base and previous[2] == pin["edge"]:
            key = previous
        else:
            key = (base, None, pin["edge"], pin["order"])
        groups.setdefault(key, []).append(pin)
        previous = key
    rows = []
    for (base, lane, _, _), members in groups.items():
        along = "x" if members[0]["edge"] in ("south", "north") else "y"
        bits = sorted(bus_of(pin["name"])[1] for pin in members if bus_of(pin["name"])[1] is not None)
        if not bits:
            label = base
        elif bits == list(range(bits[0], bits[-1] + 1)):
            label = f"{base}[{bits[-1]}]" if len(bits) == 1 else f"{base}[{bits[-1]}:{bits[0]}]"
        else:
            label = f"{base}[{','.join(str(bit) for bit in bits)}]"
        rows.append({"port": label, "lane": "" if lane is None else str(lane), "bits": len(members),
                     "direction": members[0]["direction"],
                     "edge": "/".join(sorted({pin["edge"] for pin in members})),
                     "layers": "/".join(sorted({pin["layer"] for pin in members})),
                     "from": min(pin[along] for pin in members), "to": max(pin[along] for pin in members),
                     "axis": along})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--pins", required=True, help="table of every pin to write")
    parser.add_argument("--summary", required=True, help="table by bus and lane to write")
    parser.add_argument("--lanes", type=int, default=12, help="lanes of the lane buses")
    arguments = parser.parse_args()
    try:
        pins = read_pins(arguments.def_path)
    except (OSError, ValueError) as error:
        print(f"pin table: {error}", file=sys.stderr)
        return 1
    if not pins:
        print(f"pin table: {arguments.def_path} has no signal pins", file=sys.stderr)
        return 1

    with open(arguments.pins, "w") as out:
        out.write("port\tdirection\tedge\torder\tlayer\tx_um\ty_um\n")
        for pin in sorted(pins, key=lambda pin: (pin["edge"], pin["order"])):
            out.write(f"{pin['name']}\t{pin['direction']}\t{pin['edge']}\t{pin['order']}\t{pin['layer']}\t"
                      f"{pin['x']:.3f}\t{pin['y']:.3f}\n")

    # Lane buses: those whose width is a multiple of the lane count and that run along the south or north edge.
    widths = {}
    for pin in pins:
        base, bit = bus_of(pin["name"])
        if bit is not None and pin["edge"] in ("south", "north"):
            widths[base] = max(widths.get(base, 0), bit + 1)
    lane_width = {base: width // arguments.lanes for base, width in widths.items() if width % arguments.lanes == 0}
    rows = summary(pins, lane_width)
    with open(arguments.summary, "w") as out:
        out.write("port\tlane\tbits\tdirection\tedge\tlayers\taxis\tfrom_um\tto_um\n")
        for row in rows:
            out.write(f"{row['port']}\t{row['lane']}\t{row['bits']}\t{row['direction']}\t{row['edge']}\t"
                      f"{row['layers']}\t{row['axis']}\t{row['from']:.3f}\t{row['to']:.3f}\n")
    edges = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in ("west", "south", "north", "east")}
    print("Pin table: " + ", ".join(f"{count} {edge}" for edge, count in edges.items()) + f", {len(pins)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())

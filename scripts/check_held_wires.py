#!/usr/bin/env python3
"""Hold the nets that an ECO must leave alone to the same pins, and their wires to their layers, in the DEF after it."""

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def read_nets(path):
    """Each net of the NETS section, with its connections and its wiring, as DEF text."""
    nets = {}
    inside = False
    name = None
    words = []
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                words = [stripped]
            elif name is not None:
                words.append(stripped)
            if name is not None and stripped.endswith(";"):
                pins, _, wiring = " ".join(words).partition("+ ROUTED")
                nets[name] = (sorted(pins.split(" ( ")[1:]), wiring)
                name = None
    if not inside:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def length_off_layers(wiring, layers, units):
    """Length in um of the wiring's path segments on layers other than the given ones."""
    total = 0
    for layer, x1, y1, x2, y2 in SEGMENT.findall(wiring):
        if layer in layers:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total / units


def read_units(path):
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
    raise SystemExit(f"{path}: no UNITS line")


def read_names(path):
    with open(path) as text:
        return [line.strip().replace("\\", "") for line in text if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--held", required=True, help="names of the nets to leave alone, one a line")
    parser.add_argument("--touched", help="names of the nets that the ECO routed again, one a line")
    parser.add_argument("--layers", help="layers that a held net may be routed again on, such as M6,M7; "
                        "without it every held net must keep its wires exactly")
    parser.add_argument("--stub-um", type=float, default=2.0,
                        help="wire off those layers that a rerouted held net may gain, per pin, in um")
    args = parser.parse_args()
    units = read_units(args.after)
    layers = set(args.layers.split(",")) if args.layers else None

    before = read_nets(args.before)
    after = read_nets(args.after)
    held = read_names(args.held)
    if not held:
        print(f"Held wires: {args.held} names no net")
        return 1

    failures = []
    rerouted = []
    for name in held:
        if name not in before or name not in after:
            failures.append(f"{name}: not in both DEFs")
        elif before[name][0] != after[name][0]:
            failures.append(f"{name}: pins changed")
        elif before[name][1] != after[name][1]:
            if layers is None:
                failures.append(f"{name}: wires changed")
                continue
            # A held net whose cell was resized is routed again; it must stay on its layers,
            # apart from the stubs to its pins.
            rerouted.append(name)
            gained = length_off_layers(after[name][1], layers, units) - length_off_layers(before[name][1], layers, units)
            allowed = args.stub_um * len(after[name][0])
            if gained > allowed:
                failures.append(f"{name}: {gained:.1f} um more wire off {args.layers} (at most {allowed:.1f})")
    print(f"Held wires: {len(held) - len(failures) - len(rerouted)} of {len(held)} nets unchanged, "
          f"{len(rerouted)} routed again on {args.layers or 'their layers'}")

    # The router may shift a neighbour's wire to make way; we count those beside the nets it
    # was asked to route.
    if args.touched:
        touched = set(read_names(args.touched))
        shifted = [name for name in before if name in after and name not in touched and before[name] != after[name]]
        print(f"Held wires: {len(touched)} nets routed again, {len(shifted)} other nets with shifted wires")

    for failure in failures[:20]:
        print(f"Held wires: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

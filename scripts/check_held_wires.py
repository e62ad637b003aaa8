#!/usr/bin/env python3
"""Hold the nets that an ECO must leave alone to the same pins and wires in the DEF after it."""

import argparse
import sys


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


def read_names(path):
    with open(path) as text:
        return [line.strip().replace("\\", "") for line in text if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF before the ECO")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--held", required=True, help="names of the nets to leave alone, one a line")
    parser.add_argument("--touched", help="names of the nets that the ECO routed again, one a line")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    held = read_names(args.held)
    if not held:
        print(f"Held wires: {args.held} names no net")
        return 1

    failures = []
    for name in held:
        if name not in before or name not in after:
            failures.append(f"{name}: not in both DEFs")
        elif before[name][0] != after[name][0]:
            failures.append(f"{name}: pins changed")
        elif before[name][1] != after[name][1]:
            failures.append(f"{name}: wires changed")
    print(f"Held wires: {len(held) - len(failures)} of {len(held)} nets unchanged")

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

#!/usr/bin/env python3
"""Compare a metal-only change's DEF with its start: cells, the nets it rewired and the wires of all others."""

import argparse
import re
import sys

from check_held_wires import read_nets

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")


def read_section(path, name):
    """Text of a DEF section, from its header to its END line."""
    lines = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith(f"{name} "):
                inside = True
            if inside:
                lines.append(line)
                if line.startswith(f"END {name}"):
                    return lines
    raise SystemExit(f"{path}: no complete {name} section")


def read_components(path):
    """Each component's master, placement status, place and orientation."""
    components = {}
    statement = ""
    for line in read_section(path, "COMPONENTS")[1:-1]:
        statement = f"{statement} {line.strip()}".strip()
        if not statement.endswith(";"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise SystemExit(f"{path}: unread component line: {statement[:80]}")
        place = PLACE.search(statement)
        components[match.group(1).replace("\\", "")] = (match.group(2),) + (place.groups() if place else ())
        statement = ""
    return components


def read_names(path):
    with open(path) as text:
        return [line.strip().replace("\\", "") for line in text if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--touched", required=True, help="nets that the change rewired, one a line")
    parser.add_argument("--tie", default=r"spare_.*_low$", help="regular expression of the spares' tie nets")
    parser.add_argument("--held-out", help="file for the names of the other nets whose wires changed")
    args = parser.parse_args()
    failures = []

    # Cells, fill and taps
    before_cells = read_components(args.before)
    after_cells = read_components(args.after)
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    changed = sorted(name for name in set(before_cells) & set(after_cells) if before_cells[name] != after_cells[name])
    print(f"Metal change: {len(after_cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} moved or resized")
    if added or removed or changed:
        failures.append(f"cells differ: {', '.join((added + removed + changed)[:10])}")

    # Rewired nets
    before = read_nets(args.before)
    after = read_nets(args.after)
    touched = set(read_names(args.touched))
    rewired = sorted(name for name in set(before) | set(after)
                     if name not in before or name not in after or before[name][0] != after[name][0])
    print(f"Metal change: {len(rewired)} nets with new pins: {', '.join(rewired)}")
    if set(rewired) != touched:
        failures.append(f"the route step listed {', '.join(sorted(touched))} as touched")
    ties = [name for name in rewired if re.match(args.tie, name)]
    print(f"Metal change: {len(ties)} tie nets touched: {', '.join(ties) or 'none'}")

    # Wires of the other nets, which the router may shift to make way
    held = sorted(name for name in before if name in after and name not in touched and before[name][1] != after[name][1])
    print(f"Held wires: {len(held)} of {len(set(before) - touched)} other nets routed again"
          + (f": {', '.join(held)}" if held else ""))
    if args.held_out:
        with open(args.held_out, "w") as stream:
            stream.write("".join(f"{name}\n" for name in held))
    supplies_same = read_section(args.before, "SPECIALNETS") == read_section(args.after, "SPECIALNETS")
    print(f"Supply wiring: {'unchanged' if supplies_same else 'changed'}")
    if not supplies_same:
        failures.append("the supply wiring changed")

    for failure in failures:
        print(f"Metal change: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

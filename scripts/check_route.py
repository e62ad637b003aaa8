#!/usr/bin/env python3
"""Hold a detailed route's reports to no router violation and no antenna fault."""

import argparse
import re
import sys


def router_violations(path):
    with open(path) as text:
        return sum(1 for line in text if line.strip().startswith("violation type"))


def antenna_violations(path):
    count = 0
    with open(path) as text:
        for line in text:
            match = re.search(r"(\d+)\s+net violations", line) or re.search(r"net violations:\s*(\d+)", line)
            if match:
                count = max(count, int(match.group(1)))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", help="violation report of the detailed router")
    parser.add_argument("--antennas", help="antenna report after detailed routing")
    args = parser.parse_args()
    if not (args.drc or args.antennas):
        parser.error("name at least one report")

    failures = []
    if args.drc:
        violations = router_violations(args.drc)
        print(f"Router violations: {violations}")
        if violations:
            failures.append(f"{violations} router violations in {args.drc}")
    if args.antennas:
        faults = antenna_violations(args.antennas)
        print(f"Antenna net violations: {faults}")
        if faults:
            failures.append(f"{faults} nets break the antenna rules")

    for failure in failures:
        print(f"Route check: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

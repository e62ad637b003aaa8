#!/usr/bin/env python3
"""Hold laypnr's global route log to no gcell edge short of real tracks."""

import re
import sys

# laypnr counts congestion against the adjusted capacity (GRT-0096 table, GRT-9010) and tells
# apart the edges that have no free track left (GRT-9038, GRT-9010), which are the overflow.


def main(path):
    congestion = None
    verdict = None
    with open(path) as text:
        lines = text.readlines()
    for line in lines:
        if line.startswith("Total") and congestion is None and "%" in line:
            congestion = int(re.findall(r"\d+", line.split("%")[-1])[-1])
        if "GRT-9038" in line:
            match = re.search(r"(\d+) edges short of tracks", line)
            if match:
                verdict = ("short" if int(match.group(1)) else "free", line.strip())
        elif "GRT-9010" in line:
            verdict = ("free" if "all have free tracks" in line else "short", line.strip())
    if congestion is None:
        print(f"{path}: no congestion table")
        return 1
    print(f"Global route congestion over the adjusted capacity: {congestion} tracks at the first route")
    if verdict is None:
        if congestion:
            print(f"{path}: congestion without a count of edges short of tracks")
            return 1
        print("Global route overflow: none")
        return 0
    print(f"Global route, last state: {verdict[1]}")
    if verdict[0] == "short":
        print("Global route check: gcell edges are short of real tracks")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))

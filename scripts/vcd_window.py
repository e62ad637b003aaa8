"""Cut a VCD to the window that a bench run names in its FIGURE lines."""

import argparse
import re
import sys
from pathlib import Path

UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class WindowError(Exception):
    pass


def figures(log):
    values = {}
    passed = failed = False
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        passed |= line.strip() == "BENCH PASS"
        failed |= line.strip() == "BENCH FAIL"
    if failed or not passed:
        raise WindowError(f"{log}: the run did not pass")
    return values


def window_ticks(value_ns, femtoseconds_per_tick):
    return int(round(value_ns * 1e6 / femtoseconds_per_tick))


def cut(source, target, start_ns, end_ns):
    header = []
    tick = None
    with open(source) as handle:
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise WindowError(f"{source}: no $enddefinitions")
        text = "".join(header)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            raise WindowError(f"{source}: no timescale")
        tick = int(match.group(1)) * UNITS[match.group(2)]
        start = window_ticks(start_ns, tick)
        end = window_ticks(end_ns, tick)
        if end <= start:
            raise WindowError(f"empty window {start_ns} to {end_ns} ns")

        values = {}
        time = 0
        changes = 0
        with open(target, "w") as output:
            output.write(text)
            opened = False
            last = None
            for line in handle:
                line = line.strip()
                if not line or line in ("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff") or line.startswith("$comment"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    if time > end:
                        break
                    if time >= start and not opened:
                        output.write("#0\n$dumpvars\n")
                        for identifier, value in values.items():
                            output.write(value_line(value, identifier))
                        output.write("$end\n")
                        opened = True
                        last = 0
                    if opened and time > start:
                        output.write(f"#{time - start}\n")
                        last = time - start
                    continue
                value, identifier = split_change(line)
                values[identifier] = value
                if opened:
                    output.write(value_line(value, identifier))
                    changes += 1
            if not opened:
                raise WindowError(f"{source} ends before {start_ns} ns")
            if time < end:
                raise WindowError(f"{source} ends at tick {time}, before {end_ns} ns")
            if last != end - start:
                output.write(f"#{end - start}\n")
    return len(values), changes


def split_change(line):
    if line[0] in "bBrR":
        value, _, identifier = line.partition(" ")
        return value, identifier.strip()
    return line[0], line[1:]


def value_line(value, identifier):
    if value[0] in "bBrR":
        return f"{value} {identifier}\n"
    return f"{value}{identifier}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--log", required=True, help="the run's log, with its FIGURE lines")
    parser.add_argument("--start", required=True, help="FIGURE of the window's start, in ns")
    parser.add_argument("--end", required=True, help="FIGURE of the window's end, in ns")
    arguments = parser.parse_args()

    try:
        values = figures(arguments.log)
        for name in (arguments.start, arguments.end):
            if name not in values:
                raise WindowError(f"{arguments.log}: no FIGURE {name}")
        start, end = values[arguments.start], values[arguments.end]
        signals, changes = cut(arguments.vcd, arguments.output, start, end)
    except (OSError, WindowError, ValueError) as error:
        print(f"vcd window: {error}", file=sys.stderr)
        return 1
    print(f"{arguments.output}: {start:g} to {end:g} ns, {signals} signals, {changes} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

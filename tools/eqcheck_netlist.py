#!/usr/bin/env python3
"""Copy a gate netlist for eqcheck with some output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        source = text.read()
    header = re.search(r"module\s+" + re.escape(arguments.top) + r"\s*\((.*?)\);", source, re.S)
    if header is None:
        print(f"{arguments.netlist}: no module {arguments.top}")
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in arguments.drop_port:
        if name not in ports:
            print(f"{arguments.netlist}: {arguments.top} has no port {name}")
            return 1
    kept = [port for port in ports if port not in arguments.drop_port]
    body = source[header.end():]
    for name in arguments.drop_port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body, count=1)
        if count != 1:
            print(f"{arguments.netlist}: no output declaration of {name}")
            return 1
    result = source[:header.start()] + f"module {arguments.top} (" + ",\n    ".join(kept) + ");" + body
    with open(arguments.output, "w") as text:
        text.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())

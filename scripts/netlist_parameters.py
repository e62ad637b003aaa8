"""Copy of a block's netlist that takes the parameters its RTL instance passes."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    header = re.search(rf"^\s*module\s+{re.escape(arguments.module)}\s*(\([^;]*?\))?\s*;", text, re.MULTILINE)
    if not header:
        print(f"netlist parameters: no module {arguments.module} in {arguments.netlist}", file=sys.stderr)
        return 1

    # Synthesis has folded the values in, so the declarations only satisfy the instance.
    lines = []
    for item in arguments.parameter:
        name, _, value = item.partition("=")
        lines.append(f" parameter {name} = {value};\n")
    Path(arguments.output).write_text(text[:header.end()] + "\n" + "".join(lines) + text[header.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())

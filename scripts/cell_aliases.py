"""Cell models that the model files lack for a netlist: RVT twins for LVT and SLVT cells, empty physical cells."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)
ANSI = re.compile(r"\b(input|output)\s+(?:wire\s+|logic\s+|reg\s+)?(\w+)")
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def kit_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for name, ports, body in MODULE.findall(text):
            ansi = ANSI.findall(ports)
            if ansi:
                models[name] = [(port, direction) for direction, port in ansi]
                continue
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            models[name] = [(port.strip(), directions.get(port.strip())) for port in ports.split(",") if port.strip()]
    return models


def twins(master):
    """Models that can stand in for a master, nearest first."""
    match = FLAVOUR.match(master)
    if not match:
        return []
    found = [f"{match.group(1)}_R"]
    # Clock gates differ only in drive, so the smallest one serves every size and Vt.
    if master.startswith("ICG"):
        found.append("ICGx1_ASAP7_75t_R")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the model files to be completed")
    parser.add_argument("--rtl-masters", nargs="*", default=[], help="cells that the RTL instantiates")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
        used = set(netlist.masters(modules, arguments.top)) | set(arguments.rtl_masters)
    except netlist.NetlistError as error:
        print(f"cell aliases: {error}", file=sys.stderr)
        return 1
    models = kit_models(arguments.models)

    text = []
    missing = []
    for master in sorted(used):
        if master in models:
            continue
        if PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule\n")
            continue
        usable = [name for name in twins(master)
                  if name in models and all(direction for _, direction in models[name])]
        if not usable:
            missing.append(master)
            continue
        twin = usable[0]
        ports = models[twin]
        lines = [f"module {master} ({', '.join(port for port, _ in ports)});"]
        lines += [f"  {direction} {port};" for port, direction in ports]
        lines.append(f"  {twin} model ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule\n")
        text.append("\n".join(lines))
    if missing:
        print(f"cell aliases: no model for {' '.join(missing)}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text("".join(text))
    print(f"{arguments.output}: {len(text)} wrappers for {len(used)} masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())

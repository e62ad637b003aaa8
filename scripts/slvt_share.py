"""Share of SLVT cells among the standard cells of a netlist or a DEF."""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def def_masters(path):
    counts = {}
    opener = gzip.open if path.endswith(".gz") else open
    inside = False
    declared = None
    seen = 0
    with opener(path, "rt") as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    inside, declared = True, int(match.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            match = COMPONENT.match(line)
            if match:
                counts[match.group(2)] = counts.get(match.group(2), 0) + 1
                seen += 1
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{path}: {seen} components read, {declared} declared")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="one DEF, or the netlists of a level and its blocks")
    parser.add_argument("--top", help="top module, for netlists")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    parser.add_argument("--result", help="file for the one-line result")
    arguments = parser.parse_args()

    try:
        if arguments.files[0].endswith((".def", ".def.gz")):
            counts = def_masters(arguments.files[0])
            name = arguments.top or Path(arguments.files[0]).name.split(".")[0]
        else:
            if not arguments.top:
                raise ValueError("--top is needed for netlists")
            counts = netlist.masters(netlist.read(arguments.files), arguments.top)
            name = arguments.top
    except (OSError, ValueError, KeyError, netlist.NetlistError) as error:
        print(f"slvt share: {error}", file=sys.stderr)
        return 1

    unknown = sorted(master for master in counts if not STANDARD.search(master))
    logic = {master: count for master, count in counts.items()
             if STANDARD.search(master) and not PHYSICAL.match(master)}
    cells = sum(logic.values())
    if cells == 0:
        print("slvt share: no standard cells found", file=sys.stderr)
        return 1
    slvt = sum(count for master, count in logic.items() if master.endswith("_SL"))
    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    line = f"slvt_share {name} cells={cells} slvt={slvt} share_pct={share:.1f} limit_pct={arguments.limit:g} {verdict}"
    if unknown:
        line += f" (not counted: {', '.join(unknown[:5])}{' ...' if len(unknown) > 5 else ''})"
    print(line)
    if arguments.result:
        Path(arguments.result).write_text(line + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

"""Standard-cell utilization of a placed or routed DEF, over the core rows."""

import argparse
import gzip
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        name = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif words[0] == "SIZE" and name and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    (sizes if kind == "MACRO" else sites)[name] = size
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, sites


def def_contents(path):
    units, rows, masters = None, [], {}
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            match = re.match(r"^\s*ROW\s+\S+\s+(\S+)\s+\S+\s+\S+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", line)
            if match:
                rows.append((match.group(1), int(match.group(2)) * int(match.group(3))))
                continue
            if re.match(r"^\s*COMPONENTS\s+\d+", line):
                inside = True
                continue
            if inside:
                if re.match(r"^\s*END\s+COMPONENTS", line):
                    inside = False
                    continue
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if units is None or not rows or not masters:
        raise ValueError(f"{path}: no units, rows or components")
    return rows, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--result")
    arguments = parser.parse_args()

    try:
        sizes, sites = lef_sizes(arguments.lef)
        rows, masters = def_contents(arguments.def_file)
        missing = sorted(set(masters) - set(sizes))
        if missing:
            raise ValueError(f"no LEF size for {', '.join(missing[:5])}")
        unknown_sites = sorted({site for site, _ in rows} - set(sites))
        if unknown_sites:
            raise ValueError(f"no LEF site {', '.join(unknown_sites)}")
    except (OSError, ValueError) as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1

    core = sum(sites[site][0] * sites[site][1] * count for site, count in rows)
    area = {"logic": 0.0, "physical": 0.0}
    for master, count in masters.items():
        width, height = sizes[master]
        area["physical" if PHYSICAL.match(master) else "logic"] += width * height * count
    line = (f"utilization {arguments.name} core_um2={core:.1f} cell_um2={area['logic']:.1f} "
            f"utilization_pct={100.0 * area['logic'] / core:.1f} "
            f"with_physical_pct={100.0 * (area['logic'] + area['physical']) / core:.1f}")
    print(line)
    if arguments.result:
        Path(arguments.result).write_text(line + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

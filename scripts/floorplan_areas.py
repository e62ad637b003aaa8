"""Cell area of a placed or routed top by fence region, for the floorplan's derivation.

Reads the top's DEF (its REGIONS, GROUPS and COMPONENTS) and the cells' LEFs. For each
region it gives the region's area, the cell area of the region's own members and their
density; the cells that join no region are given by where they stand: in the free rows
along the die's south and north edges, in the tiles' channels and halos, in the west block
east of its fence, or elsewhere. Well taps, fill and decap cells are left out everywhere.
Regions of one kind (strip_N, collector_N, cal_stage_N) are summed as well.
"""

import argparse
import re
import sys
from collections import OrderedDict, defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from utilization import PHYSICAL, lef_sizes, open_text  # noqa: E402


def read_top(path):
    text = open_text(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    regions = re.search(r"\nREGIONS\s+\d+\s*;(.*?)\nEND REGIONS", text, re.S)
    groups = re.search(r"\nGROUPS\s+\d+\s*;(.*?)\nEND GROUPS", text, re.S)
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and regions and groups and components):
        raise ValueError(f"{path}: no UNITS, DIEAREA, REGIONS, GROUPS or COMPONENTS section")
    dbu = float(units.group(1))
    boxes = OrderedDict()
    for match in re.finditer(r"-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", regions.group(1)):
        boxes[match.group(1)] = tuple(int(value) / dbu for value in match.groups()[1:])
    member_of = {}
    for statement in groups.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        region = words[words.index("REGION") + 1] if "REGION" in words else words[1]
        end = words.index("+") if "+" in words else len(words)
        for name in words[2:end]:
            member_of[name] = region
    cells = []
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    if not boxes or not cells:
        raise ValueError(f"{path}: no regions or no placed components")
    return [int(value) / dbu for value in die.groups()], boxes, member_of, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="puw_tile", help="the tiles' master")
    parser.add_argument("--free-rows", type=int, default=12, help="free rows along the south and north edges")
    arguments = parser.parse_args()
    try:
        sizes, _ = lef_sizes(arguments.lef)
        die, boxes, member_of, cells = read_top(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"floorplan_areas FAIL: {error}")
        return 1

    area = defaultdict(float)
    loose = defaultdict(float)
    tiles = []
    missing = set()
    band = arguments.free_rows * 0.27 + 1.08
    west = boxes.get("west")
    if west is None:
        print("floorplan_areas FAIL: no west region")
        return 1
    for name, master, x, y in cells:
        if master == arguments.block:
            width, height = sizes.get(master, (0.0, 0.0))
            tiles.append((x, y, x + width, y + height))
            continue
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if name in member_of:
            area[member_of[name]] += width * height
        elif y < band:
            loose["south free rows"] += width * height
        elif y >= die[3] - band:
            loose["north free rows"] += width * height
        elif x < west[2] + 15:
            loose["west block, east of the fence"] += width * height
        else:
            loose["channels, halos and elsewhere"] += width * height
    if missing:
        print(f"floorplan_areas FAIL: no LEF size for {', '.join(sorted(missing)[:5])}")
        return 1

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(tiles)} tiles")
    print(f"{'region':<16} {'width':>8} {'height':>8} {'area_um2':>10} {'cells_um2':>10} {'density':>8}")
    kinds = defaultdict(lambda: [0.0, 0.0, 0])
    for region, (x0, y0, x1, y1) in boxes.items():
        box_area = (x1 - x0) * (y1 - y0)
        print(f"{region:<16} {x1 - x0:8.3f} {y1 - y0:8.3f} {box_area:10.1f} {area[region]:10.1f} {area[region] / box_area:8.3f}")
        kind = re.sub(r"_\d+$", "", region)
        kinds[kind][0] += box_area
        kinds[kind][1] += area[region]
        kinds[kind][2] += 1
    print("by kind")
    for kind, (box_area, cell_area, count) in kinds.items():
        print(f"{kind:<16} regions {count:3d} area_um2 {box_area:10.1f} cells_um2 {cell_area:10.1f} density {cell_area / box_area:.3f}")
    print("cells in no region")
    for place, cell_area in sorted(loose.items()):
        print(f"{place:<32} cells_um2 {cell_area:10.1f}")
    total = sum(area.values()) + sum(loose.values())
    print(f"total own cells_um2 {total:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold a placed tile DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_statements(lines):
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "die": None, "units": 1000}
    section = None
    body = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    units = design["units"]
    for statement in def_statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            design["components"][words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
            }
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / units if place else None,
                "y": int(place.group(3)) / units if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else None,
            }
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "SPECIALNETS":
            # Via stacks patch M3 and M4 with fill shapes, which are no straps.
            wires = r"(?:ROUTED|NEW) (M\d+|Pad) \d+ (?:\+ SHAPE (?!DRCFILL)\S+ )?\( [^)]* \) \( [^)]* \)"
            layers = set(re.findall(wires, statement))
            design["special"].append((words[1], layers))


class Checks:
    def __init__(self):
        self.failures = []

    def expect(self, passed, message):
        print(("  pass  " if passed else "  FAIL  ") + message)
        if not passed:
            self.failures.append(message)


def plain(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


def trace_scan(design):
    """Nets by pin, and a walk from a net through buffers and inverters to the pins it feeds."""
    readers = {}
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    readers.setdefault(net, []).append((owner, pin))
            elif pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append((owner, pin))

    def is_repeater(owner):
        master = design["components"].get(owner, {}).get("master", "")
        return master.startswith(("BUF", "INV", "HB"))

    def reached(net, seen=None):
        seen = seen if seen is not None else set()
        found = []
        for owner, pin in readers.get(net, []):
            if owner != "PIN" and is_repeater(owner):
                out = pin_net.get((owner, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += reached(out, seen)
            else:
                found.append((owner, pin))
        return found

    return pin_net, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slices")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--slvt-share", type=float, default=28.0)
    parser.add_argument("--utilization-band", type=float, nargs=2, default=(-2.0, 8.0),
                        help="allowed points below and above the target utilization")
    parser.add_argument("--kept-die",
                        help="DEF of a released tile whose die this one keeps; the utilization is then "
                             "a result, held only to the upper bound")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    macros = read_lefs(arguments.lef)
    design = read_def(arguments.def_path)
    checks = Checks()
    components = design["components"]
    if not components or design["die"] is None:
        print(f"{arguments.def_path}: no die or no components")
        return 1

    # Outline and utilization
    x0, y0, x1, y1 = (value / design["units"] for value in design["die"])
    width, height = x1 - x0, y1 - y0
    print(f"Die {width:.3f} x {height:.3f} um")
    unknown = sorted({part["master"] for part in components.values() if part["master"] not in macros})
    checks.expect(not unknown, f"every master has a LEF ({', '.join(unknown[:5]) or 'all found'})")
    cell_area = sum(macros[part["master"]]["size"][0] * macros[part["master"]]["size"][1]
                    for part in components.values()
                    if part["master"] in macros and not part["master"].startswith(("FILLER", "DECAP")))
    margin_x, margin_y = 10 * 0.054, 2 * 0.27
    core_area = (width - 2 * margin_x) * (height - 2 * margin_y)
    utilization = 100.0 * cell_area / core_area
    target = float(settings["TILE_UTILIZATION"])
    low, high = target + arguments.utilization_band[0], target + arguments.utilization_band[1]
    if arguments.kept_die:
        kept = read_def(arguments.kept_die)
        checks.expect(kept["die"] == design["die"] and kept["units"] == design["units"],
                      f"die equal to the kept die of {arguments.kept_die}")
        checks.expect(utilization <= high,
                      f"utilization {utilization:.1f}% at most {high:.0f}% in the kept die "
                      f"(sized at {target:.0f}% for the released cells)")
    else:
        checks.expect(low <= utilization <= high,
                      f"utilization {utilization:.1f}% within {low:.0f} to {high:.0f}% (target {target:.0f}%)")
    aspect = float(settings["TILE_ASPECT_RATIO"])
    checks.expect(abs(height / width - aspect) / aspect < 0.1,
                  f"aspect ratio {height / width:.2f} within 10% of {aspect}")

    # Cells: placed, inside the core, standard cells only
    unplaced = [name for name, part in components.items() if part["status"] == "UNPLACED"]
    checks.expect(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")
    outside = [name for name, part in components.items() if part["x"] is not None and (
        part["x"] < x0 + margin_x - 1e-6 or part["y"] < y0 + margin_y - 1e-6
        or part["x"] + macros.get(part["master"], {"size": (0, 0)})["size"][0] > x1 - margin_x + 1e-6
        or part["y"] + macros.get(part["master"], {"size": (0, 0)})["size"][1] > y1 - margin_y + 1e-6)]
    checks.expect(not outside, f"no cell in the die margin keep-out ({len(outside)} there)")
    blocks = [name for name, part in components.items()
              if not macros.get(part["master"], {}).get("class", "").startswith("CORE")]
    checks.expect(not blocks, f"no macro in the tile ({len(blocks)} found)")

    # Pins: sides, layers and corner keep-out
    south = settings["TILE_SOUTH_PINS"].split()
    north = settings["TILE_NORTH_PINS"].split()
    keepout = float(settings["TILE_PIN_CORNER_KEEPOUT"])
    top_layer = layer_number(settings["MAX_ROUTING_LAYER"])
    wrong_side, wrong_layer, near_corner, unmatched = [], [], [], []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        bare = re.sub(r"\\?\[.*$", "", plain(name))
        if any(fnmatch.fnmatch(bare, pattern) for pattern in south):
            side_ok = pin["y"] is not None and abs(pin["y"] - y0) < 0.5
        elif any(fnmatch.fnmatch(bare, pattern) for pattern in north):
            side_ok = pin["y"] is not None and abs(pin["y"] - y1) < 0.5
        else:
            unmatched.append(name)
            continue
        if not side_ok:
            wrong_side.append(name)
        number = layer_number(pin["layer"])
        if number is None or number > top_layer:
            wrong_layer.append(name)
        if pin["x"] is not None and (pin["x"] - x0 < keepout or x1 - pin["x"] < keepout):
            near_corner.append(name)
    checks.expect(not unmatched, f"every signal pin has a side ({len(unmatched)} without: {unmatched[:3]})")
    checks.expect(not wrong_side, f"pins on their sides ({len(wrong_side)} off: {wrong_side[:3]})")
    checks.expect(not wrong_layer,
                  f"signal pins at or below {settings['MAX_ROUTING_LAYER']} ({len(wrong_layer)} above)")
    checks.expect(not near_corner, f"pins {keepout} um clear of the corners ({len(near_corner)} closer)")

    # Supply grid
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layer = settings["TILE_SUPPLY_PIN_LAYER"]
    checks.expect(bool(supply_pins) and all(pin["layer"] == supply_layer for pin in supply_pins.values()),
                  f"{len(supply_pins)} supply pins, all on {supply_layer}")
    special_layers = set()
    for _, layers in design["special"]:
        special_layers |= layers
    allowed = {"M1", "M2", "M5", "M6"}
    checks.expect(bool(special_layers) and special_layers <= allowed,
                  f"supply wires on {', '.join(sorted(special_layers)) or 'nothing'}, within {', '.join(sorted(allowed))}")

    # Vt mix
    logic = [part["master"] for part in components.values() if not part["master"].startswith("TAPCELL")]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / max(1, len(logic))
    checks.expect(share <= arguments.slvt_share, f"SLVT {share:.1f}% of {len(logic)} cells, at most {arguments.slvt_share:.0f}%")

    # Scan
    flops = {name for name, part in components.items() if part["master"].startswith("SDFH")}
    plain_flops = [name for name, part in components.items() if part["master"].startswith("DFFHQ")]
    checks.expect(not plain_flops, f"every flop swapped for scan ({len(plain_flops)} left)")
    pin_net, reached = trace_scan(design)
    enable_net = pin_net.get(("PIN", "scan_en"))
    enabled = {owner for owner, pin in reached(enable_net)} if enable_net else set()
    gates = {name for name, part in components.items() if part["master"].startswith("ICG")}
    checks.expect(flops <= enabled, f"scan_en reaches every scan flop's SE ({len(flops - enabled)} missed)")
    checks.expect(gates <= enabled, f"scan_en reaches every clock gate's test enable ({len(gates - enabled)} missed)")
    direct = [owner for owner, pin in design["nets"].get(enable_net, []) if owner != "PIN"]
    checks.expect(len(direct) <= 64, f"scan_en buffered ({len(direct)} loads on its port net)")
    in_chains = set()
    lengths = []
    for chain in range(arguments.chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]")) or pin_net.get(("PIN", f"scan_in\\[{chain}\\]"))
        order = []
        ending = None
        while net is not None:
            ends = [(owner, pin) for owner, pin in reached(net)
                    if pin == "SI" or (owner == "PIN" and plain(pin).startswith("scan_out"))]
            if len(ends) != 1:
                ending = f"fans out to {len(ends)} scan inputs"
                break
            owner, pin = ends[0]
            if owner == "PIN":
                ending = plain(pin)
                break
            if owner in in_chains or owner in order:
                ending = f"loops back at {owner}"
                break
            order.append(owner)
            net = pin_net.get((owner, "QN"))
        lengths.append(len(order))
        in_chains |= set(order)
        checks.expect(ending == f"scan_out[{chain}]",
                      f"chain {chain}: {len(order)} flops from scan_in[{chain}] to {ending}")
        if order:
            checks.expect("stage1" not in plain(order[-1]), f"chain {chain} does not end on a synchronizer's first stage")
    checks.expect(in_chains == flops, f"every scan flop in a chain ({len(flops - in_chains)} outside)")
    if lengths:
        checks.expect(max(lengths) - min(lengths) <= 1 + max(lengths) // 50,
                      f"chains balanced ({min(lengths)} to {max(lengths)} flops)")

    # Slices
    if arguments.slices:
        worst, count, missing = 0.0, 0, []
        with open(arguments.slices) as text:
            for line in text:
                name, x, y = line.rstrip("\n").split("\t")
                part = components.get(name)
                if part is None or part["x"] is None:
                    missing.append(name)
                    continue
                worst = max(worst, math.hypot(part["x"] - float(x), part["y"] - float(y)))
                count += 1
        checks.expect(count > 0 and not missing, f"{count} scripted registers found ({len(missing)} missing)")
        checks.expect(worst <= 1.0, f"slice registers within 1 um of their sites (worst {worst:.3f} um)")

    if checks.failures:
        print(f"{len(checks.failures)} floorplan checks failed")
        return 1
    print("All floorplan checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

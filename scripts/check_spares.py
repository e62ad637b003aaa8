#!/usr/bin/env python3
"""Spare cell clusters of a final DEF against the plan of spares.tsv."""

import argparse
import gzip
import math
import re
import sys
from collections import Counter

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
TIE_LOW = re.compile(r"^TIELO")
TIE_HIGH = re.compile(r"^TIEHI")
CLOCK_PORTS = {"puw_tile": ("clk",), "puw_top": ("clk", "ring_clk")}
TRACE_LIMIT = 64


class CheckError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


def cell_type(master):
    return master.split("_")[0].lower()


# Plan
def read_plan(path, level):
    kinds = {}
    clusters = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "kind" and len(fields) == 4 and fields[3].isdigit():
                kinds.setdefault(fields[1], Counter())[fields[2]] += int(fields[3])
            elif fields[0] == "cluster" and len(fields) == 5:
                if fields[1] == level:
                    clusters.append({"name": fields[2], "kind": fields[3], "anchor": fields[4]})
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not clusters:
        raise CheckError(f"{path}: no cluster for {level}")
    for cluster in clusters:
        if cluster["kind"] not in kinds:
            raise CheckError(f"{path}: cluster {cluster['name']} has an unknown kind {cluster['kind']}")
        try:
            cluster["pattern"] = re.compile(cluster["anchor"])
        except re.error as error:
            raise CheckError(f"{path}: anchor of {cluster['name']}: {error}") from error
        cluster["plan"] = kinds[cluster["kind"]]
    return clusters


def read_used(path):
    names = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 1:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            name = plain(words[0])
            if name in names:
                raise CheckError(f"{path}:{number}: {name} listed twice")
            names.append(name)
    return names


# Kit and block views
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = words[1].rstrip(";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin and words[0] == "USE":
                    macros[macro]["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return macros


# Layout
def read_def(path):
    design = {"units": None, "components": {}, "pins": {}, "nets": {}}
    section = None
    statement = []
    connections = True
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    design["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    design.setdefault("sections", []).append(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS":
                if words[0] == "-":
                    statement = [plain(words[1])]
                    connections = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if connections and statement:
                    head = re.split(r"(?:^|\s)\+\s", line, maxsplit=1)
                    statement += [(plain(owner), plain(pin))
                                  for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                    connections = len(head) == 1
                if line.rstrip().endswith(";") and statement:
                    design["nets"][statement[0]] = statement[1:]
                    statement = []
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            joined = " ".join(statement)
            statement = []
            parts = joined.split()
            if len(parts) < 2 or parts[0] != "-":
                continue
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", joined)
                design["components"][plain(parts[1])] = {
                    "master": parts[2], "x": int(place.group(1)) if place else None,
                    "y": int(place.group(2)) if place else None, "orient": place.group(3) if place else None}
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\S+)", joined)
                design["pins"][plain(parts[1])] = direction.group(1) if direction else ""
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in design.get("sections", [])]
    if missing or design["units"] is None:
        raise CheckError(f"{path}: no {', '.join(missing) or 'UNITS'} section")
    return design


class Netlist:
    def __init__(self, design, macros):
        self.units = design["units"]
        self.components = design["components"]
        self.ports = design["pins"]
        self.nets = design["nets"]
        self.macros = macros
        unknown = sorted({part["master"] for part in self.components.values() if part["master"] not in macros})
        if unknown:
            raise CheckError(f"no LEF for {len(unknown)} masters ({', '.join(unknown[:4])})")
        self.net_of = {}
        self.drivers = {}
        self.loads = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
                if self.drives(owner, pin):
                    self.drivers.setdefault(net, []).append((owner, pin))
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def master(self, owner):
        return self.components[owner]["master"] if owner in self.components else ""

    def direction(self, owner, pin):
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin, ""), "INOUT")
        part = self.components.get(owner)
        if part is None:
            return ""
        return self.macros[part["master"]]["pins"].get(pin, {}).get("direction", "")

    def drives(self, owner, pin):
        return self.direction(owner, pin) == "OUTPUT"

    def cell_pins(self, owner, direction):
        pins = self.macros[self.master(owner)]["pins"]
        return [pin for pin, view in pins.items()
                if view["direction"] == direction and view["use"] not in ("POWER", "GROUND")]

    def is_block(self, owner):
        return self.macros.get(self.master(owner), {}).get("class") == "BLOCK"

    def is_scan_flop(self, owner):
        return bool(SCAN_FLOP.match(self.master(owner))) and (owner, "SI") in self.net_of

    def source(self, net, through_gates=False):
        """First driver above a net that is no buffer or inverter: (owner, pin, inversions, cells on the way)."""
        inversions = 0
        path = []
        for _ in range(TRACE_LIMIT):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"{len(drivers)} drivers on {net}", inversions, path
            owner, pin = drivers[0]
            master = self.master(owner)
            if owner != "PIN" and (BUFFER.match(master) or INVERTER.match(master)):
                following = self.net_of.get((owner, "A"))
            elif owner != "PIN" and through_gates and CLOCK_GATE.match(master):
                following = self.net_of.get((owner, "CLK"))
            else:
                return owner, pin, inversions, path
            inversions += bool(INVERTER.match(master))
            path.append(owner)
            if following is None:
                return None, f"{owner} has an open input", inversions, path
            net = following
        return None, f"more than {TRACE_LIMIT} cells above", inversions, path

    def reached(self, net):
        """Pins past buffers and inverters that a net feeds."""
        found = []
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for owner, pin in self.loads.get(current, []):
                master = self.master(owner)
                if owner != "PIN" and pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    following = self.net_of.get((owner, "Y"))
                    if following and following not in seen:
                        seen.add(following)
                        stack.append(following)
                else:
                    found.append((owner, pin))
        return found


def chain_step(netlist, owner, pin):
    """The chain element behind a pin reached from a chain net, as (kind, owner, index)."""
    if owner == "PIN" and plain(pin).startswith("scan_out"):
        return "end", pin, None
    if owner != "PIN" and pin == "SI" and netlist.is_scan_flop(owner):
        return "flop", owner, None
    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
    if owner != "PIN" and match and netlist.is_block(owner):
        return "block", owner, match.group(1)
    return None


def walk_chains(netlist):
    """Chains from each scan_in port bit: flop name -> (chain, position), and each chain's verdict."""
    placed = {}
    chains = {}
    starts = sorted((pin for pin in netlist.ports if re.fullmatch(r"scan_in\[\d+\]|scan_in", pin)),
                    key=lambda pin: int(re.sub(r"\D", "", pin) or 0))
    for start in starts:
        net = netlist.net_of.get(("PIN", start))
        order = []
        ending = "no net"
        seen = set()
        while net is not None:
            steps = [chain_step(netlist, owner, pin) for owner, pin in netlist.reached(net)]
            steps = [step for step in steps if step]
            if len(steps) != 1:
                ending = f"{len(steps)} scan inputs after {order[-1] if order else start}"
                break
            kind, owner, index = steps[0]
            if kind == "end":
                ending = owner
                break
            if (owner, index) in seen:
                ending = f"a loop at {owner}"
                break
            seen.add((owner, index))
            if kind == "flop":
                order.append(owner)
                net = netlist.net_of.get((owner, "QN")) or netlist.net_of.get((owner, "Q"))
            else:
                net = netlist.net_of.get((owner, f"scan_out[{index}]"))
            if net is None:
                ending = f"an open output of {owner}"
        expected = start.replace("scan_in", "scan_out", 1)
        chains[start] = (ending == expected, ending, len(order))
        for position, flop in enumerate(order):
            placed[flop] = (start, position)
    return placed, chains


class Report:
    def __init__(self):
        self.failures = []
        self.items = 0

    def expect(self, passed, message):
        self.items += 1
        print(("  pass  " if passed else "  FAIL  ") + message)
        if not passed:
            self.failures.append(message)
        return passed


def short(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def assign(components, clusters):
    """Spare cells by cluster, and the spare cells that no cluster of the plan names."""
    members = {cluster["name"]: [] for cluster in clusters}
    outside = []
    by_length = sorted(clusters, key=lambda cluster: -len(cluster["name"]))
    for name in components:
        if not name.startswith("spare_"):
            continue
        for cluster in by_length:
            rest = name[len(f"spare_{cluster['name']}_"):]
            if name.startswith(f"spare_{cluster['name']}_") and re.fullmatch(r"[a-z0-9]+_\d+", rest):
                members[cluster["name"]].append(name)
                break
        else:
            outside.append(name)
    return members, outside


def clock_source(netlist, owner):
    """Where a flop's clock starts above its tree: (root, port, note)."""
    net = netlist.net_of.get((owner, "CLK"))
    if net is None:
        return None, None, "open clock pin"
    root_owner, root_pin, inversions, path = netlist.source(net)
    if root_owner is None:
        return None, None, root_pin
    if inversions % 2:
        return None, None, f"inverted clock ({inversions} inverters)"
    root = f"port {root_pin}" if root_owner == "PIN" else f"{root_owner}/{root_pin}"
    if root_owner == "PIN":
        return root, root_pin, f"{len(path)} buffers"
    if not CLOCK_GATE.match(netlist.master(root_owner)) or root_pin != "GCLK":
        return root, None, f"driven by {netlist.master(root_owner)}"
    port_owner, port_pin, inversions, _ = netlist.source(netlist.net_of.get((root_owner, "CLK"), ""),
                                                         through_gates=True)
    port = port_pin if port_owner == "PIN" and inversions % 2 == 0 else None
    return root, port, f"{len(path)} buffers below the gate"


def placement(components, cell):
    part = components[cell]
    return part["master"], part["x"], part["y"], part["orient"]


def place_text(components, cell, units):
    master, x, y, orient = placement(components, cell)
    return f"{master} at {x / units:.3f} {y / units:.3f} um {orient}" if x is not None else f"{master} unplaced"


def check_places(netlist, reference, name, names, report):
    earlier = reference["members"].get(name, [])
    missing = [cell for cell in earlier if cell not in names]
    added = [cell for cell in names if cell not in earlier]
    moved = [cell for cell in names if cell in earlier
             and placement(netlist.components, cell) != placement(reference["components"], cell)]
    report.expect(earlier and not missing and not added and not moved,
                  f"{name}: {len(earlier) - len(missing) - len(moved)} of {len(earlier)} spares of the reference "
                  "with the same cell, place and orientation"
                  + "".join(f" ({label} {short(cells)})" for label, cells in
                            (("missing", missing), ("unplanned", added), ("changed", moved)) if cells))


def pin_text(netlist, owner, pin):
    return f"port {pin}" if owner == "PIN" else f"{owner}/{pin}"


def check_used(netlist, name, cell, low, reference, report):
    """A used spare: in its place, taken off the tie net, and driving logic."""
    earlier = reference["components"].get(cell) if reference else None
    same = earlier is not None and placement(reference["components"], cell) == placement(netlist.components, cell)
    report.expect(same, f"{name}: {cell} used, {place_text(netlist.components, cell, netlist.units)}, "
                  + ("as in the reference" if same else
                     f"the reference has {place_text(reference['components'], cell, netlist.units)}"
                     if earlier else "not in the reference"))

    # Inputs and their drivers
    flop = bool(SCAN_FLOP.match(netlist.master(cell)))
    pins = ["D"] if flop else netlist.cell_pins(cell, "INPUT")
    parts = []
    faults = []
    tied = 0
    for pin in pins:
        net = netlist.net_of.get((cell, pin))
        drivers = netlist.drivers.get(net, [])
        if net is None:
            faults.append(f"{pin} open")
            parts.append(f"{pin} open")
            continue
        if net == low:
            tied += 1
            parts.append(f"{pin} still on {low}")
            continue
        parts.append(f"{pin} on {net} from {short(pin_text(netlist, *driver) for driver in drivers) or 'nothing'}")
        if len(drivers) != 1:
            faults.append(f"{len(drivers)} drivers on {net}")
    if pins and tied == len(pins):
        faults.insert(0, "every input still tied")
    if pins:
        report.expect(not faults, f"{name}: {cell} inputs: " + "; ".join(parts)
                      + (f" ({'; '.join(faults)})" if faults else ""))

    # Loads, past the scan chain for a flop
    parts = []
    driven = 0
    for pin in netlist.cell_pins(cell, "OUTPUT"):
        net = netlist.net_of.get((cell, pin))
        loads = [load for load in netlist.loads.get(net, []) if not (flop and chain_step(netlist, *load))]
        driven += len(loads)
        listed = sorted(pin_text(netlist, *load) for load in loads)
        more = f" and {len(listed) - 12} more" if len(listed) > 12 else ""
        parts.append(f"{pin} on {net} to {', '.join(listed[:12]) + more}" if loads
                     else f"{pin} on {net}, no load" if net else f"{pin} open")
    report.expect(driven > 0, f"{name}: {cell} output: " + "; ".join(parts) + ("" if driven else " (drives nothing)"))


def check_cluster(netlist, cluster, names, level, chains, report, figures, used=frozenset(), reference=None):
    placed = chains[0]
    name = cluster["name"]
    prefix = f"spare_{name}"
    components = netlist.components
    spots = [(components[cell]["x"], components[cell]["y"]) for cell in names
             if components[cell]["x"] is not None]
    where = ""
    if spots:
        unit = float(netlist.units)
        xs = [x / unit for x, _ in spots]
        ys = [y / unit for _, y in spots]
        where = f", cell origins x {min(xs):.3f} to {max(xs):.3f} um, y {min(ys):.3f} to {max(ys):.3f} um"
    print(f"Cluster {name} ({cluster['kind']}){where}")

    # Cells against the plan
    found = Counter(components[cell]["master"] for cell in names)
    wrong = [f"{master} {found[master]} of {count}" for master, count in sorted(cluster["plan"].items())
             if found[master] != count]
    wrong += [f"{master} {found[master]} unplanned" for master in sorted(found) if master not in cluster["plan"]]
    misnamed = []
    for master in found:
        indices = sorted(int(cell.rsplit("_", 1)[1]) for cell in names
                         if components[cell]["master"] == master)
        if indices != list(range(len(indices))):
            misnamed.append(f"{cell_type(master)} indices {indices}")
    misnamed += [cell for cell in names if cell.rsplit("_", 1)[0] != f"{prefix}_{cell_type(components[cell]['master'])}"]
    report.expect(names and not wrong and not misnamed,
                  f"{name}: {len(names)} cells, {sum(cluster['plan'].values())} planned"
                  + (f" ({'; '.join(wrong + misnamed[:4])})" if wrong or misnamed else ", every type as planned"))

    ties = [cell for cell in names if TIE_LOW.match(components[cell]["master"])]
    highs = [cell for cell in names if TIE_HIGH.match(components[cell]["master"])]
    flops = [cell for cell in names if SCAN_FLOP.match(components[cell]["master"])]
    gates = [cell for cell in names if cell not in ties + highs + flops]
    low = f"{prefix}_low"
    taken = [cell for cell in names if cell in used and cell not in ties]
    if reference is not None:
        check_places(netlist, reference, name, names, report)

    # Tie net
    drivers = netlist.drivers.get(low, [])
    strangers = [f"{owner}/{pin}" for owner, pin in netlist.loads.get(low, []) if owner not in names]
    report.expect(low in netlist.nets and drivers == [(f"{prefix}_tielox1_0", "L")] and not strangers,
                  f"{name}: {low} driven by {short(f'{o}/{p}' for o, p in drivers) or 'nothing'}"
                  + (f", also feeding {short(strangers)}" if strangers else ", feeding this cluster's spares alone"))
    loaded = [f"{cell}/{pin}" for cell in highs if cell not in used for pin in netlist.cell_pins(cell, "OUTPUT")
              if len(netlist.nets.get(netlist.net_of.get((cell, pin)), [])) > 1]
    report.expect(len(highs) == 1 and not loaded,
                  f"{name}: {short(highs) or 'no tie-high cell'} "
                  + ("used" if set(highs) <= used and highs else "with its output open")
                  + (f" (not so: {short(loaded)})" if loaded else ""))

    # Gate inputs and outputs
    spare = "unused gate" if used else "gate"
    inputs = [(cell, pin) for cell in gates if cell not in used for pin in netlist.cell_pins(cell, "INPUT")]
    untied = [f"{cell}/{pin} on {netlist.net_of.get((cell, pin), 'no net')}"
              for cell, pin in inputs if netlist.net_of.get((cell, pin)) != low]
    report.expect((inputs or taken) and not untied,
                  f"{name}: {len(inputs) - len(untied)} of {len(inputs)} {spare} inputs on {low}"
                  + (f" ({short(untied)})" if untied else ""))
    outputs = [(cell, pin) for cell in gates if cell not in used for pin in netlist.cell_pins(cell, "OUTPUT")]
    driving = [f"{cell}/{pin} on {netlist.net_of[(cell, pin)]}" for cell, pin in outputs
               if len(netlist.nets.get(netlist.net_of.get((cell, pin)), [])) > 1]
    report.expect((outputs or taken) and not driving,
                  f"{name}: {len(outputs) - len(driving)} of {len(outputs)} {spare} outputs open"
                  + (f" ({short(driving)})" if driving else ""))
    for cell in taken:
        check_used(netlist, name, cell, low, reference, report)

    figure = figures[name]
    figure.update(cells=len(names), plan=sum(cluster["plan"].values()), clock="-", after="-",
                  used=len(taken), left=len(names) - len(taken))
    if len(flops) != 1:
        report.expect(False, f"{name}: {len(flops)} spare scan flops, 1 planned")
        return
    flop = flops[0]

    # Flop data and clock
    data = netlist.net_of.get((flop, "D"))
    if flop not in used:
        report.expect(data == low, f"{name}: {flop}/D on {data or 'no net'}")
    root, port, note = clock_source(netlist, flop)
    leaf = netlist.net_of.get((flop, "CLK"), "no net")
    if level == "puw_tile":
        gate = root.split("/")[0] if root and root.endswith("/GCLK") else None
        is_root = gate is not None and port == "clk" and netlist.source(
            netlist.net_of.get((gate, "CLK"), ""))[0] == "PIN"
        report.expect(is_root, f"{name}: CLK on {leaf}, a tree from {root or 'nowhere'} "
                      + (f"(the root clock gate, {note})" if is_root else f"(not the root clock gate: {note})"))
        figure["clock"] = f"{gate or root}, {note.split()[0]} buffers"
    else:
        anchors = [cell for cell in components if cell not in names and netlist.is_scan_flop(cell)
                   and cluster["pattern"].search(cell)]
        roots = Counter(clock_source(netlist, cell)[0] for cell in anchors)
        common, count = roots.most_common(1)[0] if roots else (None, 0)
        passed = root is not None and root == common and port in CLOCK_PORTS[level]
        report.expect(passed, f"{name}: CLK on {leaf} from {root or 'nowhere'} (port {port or 'none'}, {note}), "
                      f"as {count} of {len(anchors)} anchor flops")
        figure["clock"] = f"{root or 'nowhere'}" + (f" (port {port})" if root and not root.startswith("port") else "")

    # Scan enable and chain
    enable = netlist.net_of.get((flop, "SE"))
    owner, pin, inversions, path = netlist.source(enable) if enable else (None, "no net", 0, [])
    report.expect(owner == "PIN" and pin == "scan_en" and inversions % 2 == 0,
                  f"{name}: SE on {enable or 'no net'}, from {'port ' + pin if owner == 'PIN' else pin} "
                  f"through {len(path)} buffers")
    scan_in = netlist.net_of.get((flop, "SI"))
    owner, pin, _, _ = netlist.source(scan_in) if scan_in else (None, "no net", 0, [])
    before = (owner == "PIN" and plain(pin).startswith("scan_in")) or (
        owner is not None and owner != "PIN" and (
            (pin in ("QN", "Q") and netlist.is_scan_flop(owner))
            or (netlist.is_block(owner) and pin.startswith("scan_out"))))
    siblings = [step[1] for step in (chain_step(netlist, *item) for item in netlist.reached(scan_in or "")) if step]
    scan_net = netlist.net_of.get((flop, "QN"))
    following = netlist.reached(scan_net) if scan_net else []
    after = [step for step in (chain_step(netlist, *item) for item in following) if step]
    passed = before and siblings == [flop] and len(after) == 1 and len(following) == 1 and scan_net == f"{prefix}_scan"
    source_text = f"port {pin}" if owner == "PIN" else f"{owner}/{pin}" if owner else pin
    chain = placed.get(flop)
    where = f", chain {chain[0]} position {chain[1] + 1}" if chain else ", reached by no chain walk"
    report.expect(passed, f"{name}: SI from {source_text}"
                  + (f" (which also feeds {short(set(siblings) - {flop})})" if siblings != [flop] else "")
                  + f", QN on {scan_net or 'no net'} to {short(f'{o}/{p}' for o, p in following) or 'nothing'}{where}")
    figure["after"] = source_text.split("/")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF of the level")
    parser.add_argument("--plan", required=True, help="spares.tsv")
    parser.add_argument("--level", required=True, choices=sorted(CLOCK_PORTS))
    parser.add_argument("--lef", nargs="+", required=True, help="kit LEFs, and the tile's for the top")
    parser.add_argument("--used", help="spare cells that a metal-only change has taken, one name a line")
    parser.add_argument("--reference", help="the final DEF that the change started from")
    arguments = parser.parse_args()

    try:
        if arguments.used and not arguments.reference:
            raise CheckError("--used needs --reference, the layout before the change")
        clusters = read_plan(arguments.plan, arguments.level)
        netlist = Netlist(read_def(arguments.def_path), read_lefs(arguments.lef))
        used = set(read_used(arguments.used)) if arguments.used else set()
        reference = None
        if arguments.reference:
            earlier = read_def(arguments.reference)["components"]
            reference = {"components": earlier, "members": assign(earlier, clusters)[0]}
    except (CheckError, OSError, ValueError) as error:
        print(f"check_spares: {error}", file=sys.stderr)
        return 2

    report = Report()
    members, outside = assign(netlist.components, clusters)
    chains = walk_chains(netlist)
    chain_verdicts = chains[1]
    figures = {cluster["name"]: {} for cluster in clusters}
    for cluster in clusters:
        check_cluster(netlist, cluster, members[cluster["name"]], arguments.level, chains, report, figures,
                      used, reference)
    print("Level")
    report.expect(not outside, f"no spare cell outside the plan ({short(outside) or 'none'})")
    if arguments.used:
        spares = {cell for names in members.values() for cell in names}
        strays = sorted(used - spares)
        ties = sorted(cell for cell in used & spares if TIE_LOW.match(netlist.components[cell]["master"]))
        report.expect(used and not strays and not ties,
                      f"{len(used)} used spares listed, each a spare cell of the plan in this layout"
                      + (f" (not so: {short(strays)})" if strays else "")
                      + (f" (tie-low cells, which hold the unused inputs: {short(ties)})" if ties else ""))
    broken = [start for start, verdict in chain_verdicts.items() if not verdict[0]]
    report.expect(chain_verdicts and not broken,
                  f"{len(chain_verdicts)} scan chains traced port to port"
                  + (f" ({'; '.join(f'{start} ends at {chain_verdicts[start][1]}' for start in broken[:3])})"
                     if broken else ""))

    # Figures
    print()
    print(f"{'cell':<22} {'cells':>6} {'plan':>6}")
    by_type = Counter(netlist.components[cell]["master"] for names in members.values() for cell in names)
    planned = Counter()
    for cluster in clusters:
        planned.update(cluster["plan"])
    for master in sorted(set(by_type) | set(planned)):
        print(f"{master:<22} {by_type[master]:>6} {planned[master]:>6}")
    print()
    print(f"{'cluster':<12} {'kind':<6} {'cells':>5} {'plan':>5} {'anchor':>6} {'offset_um':>9}  flop clock; chain after")
    for cluster in clusters:
        names = members[cluster["name"]]
        anchor = [part for cell, part in netlist.components.items()
                  if part["x"] is not None and cluster["pattern"].search(cell) and cell not in names]
        spares = [netlist.components[cell] for cell in names if netlist.components[cell]["x"] is not None]
        offset = "-"
        if anchor and spares:
            centre = [sum(part[axis] for part in anchor) / len(anchor) for axis in ("x", "y")]
            middle = [sum(part[axis] for part in spares) / len(spares) for axis in ("x", "y")]
            offset = f"{math.dist(centre, middle) / netlist.units:.1f}"
        figure = figures[cluster["name"]]
        print(f"{cluster['name']:<12} {cluster['kind']:<6} {len(names):>5} {figure.get('plan', 0):>5} "
              f"{len(anchor):>6} {offset:>9}  {figure.get('clock', '-')}; {figure.get('after', '-')}")
    total = sum(len(names) for names in members.values())
    if arguments.used:
        print()
        print(f"{'cluster':<12} {'cells':>5} {'used':>4} {'left':>4}  used spares")
        for cluster in clusters:
            names = members[cluster["name"]]
            taken = sorted(cell for cell in names if cell in used)
            print(f"{cluster['name']:<12} {len(names):>5} {len(taken):>4} {len(names) - len(taken):>4}  "
                  f"{', '.join(taken) or '-'}")
    print()
    print(f"spares {arguments.level} clusters={len(clusters)} cells={total} plan={sum(planned.values())} "
          + (f"used={len(used)} " if arguments.used else "")
          + f"outside={len(outside)} items={report.items} failed={len(report.failures)} "
          f"{'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

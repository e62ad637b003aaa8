"""Workload power of a sign-off run by group and unit, with hold shares and the saving of unit clock gates."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
ENABLE = re.compile(r"\$_S?DFFC?E_")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock tree and gates", "registers", "combinational"]

TILE_UNITS = [
    ("lane and input register", r"lane_|reset_n_q"),
    ("store bank 0", r"u_store\."),
    ("store bank 1", None),
    ("grid", r"u_grid\."),
    ("weight unit", r"u_weight\."),
    ("calibration", r"u_cal\."),
    ("control", r"u_ctrl\."),
]
TOP_UNITS = [
    ("strips", r"u_lane\[\d+\]\.u_strip\."),
    ("collectors", r"u_lane\[\d+\]\.u_collector\."),
    ("calibration bus", r"u_cal_bus\."),
    ("ring and bridges", r"u_ring_node\.|u_bridge_ring\.|u_bridge_compute\."),
]

# candidate, registers, expected count, clock gates
STORE = r"u_store\..*(neu|chg)_(data|valid)_q\["
TILE_CANDIDATES = [
    ("store bank 0, data and valid", STORE, 1008, 12),
    ("store bank 1, data and valid", STORE, 1008, 12),
    ("calibration registers", r"u_cal\.(annulus_min|annulus_max|center_eta|edge[012]|slope_set)\[", 734, 34),
    ("error counters", r"u_cal\.count_(start|stray)_q\[", 32, 2),
    ("PE east sums", r"u_grid\..*\.u_pe\.east_sum_q\[", 336, 12),
    ("column-0 neutral registers", r"u_grid\.g_row\[\d\]\.g_column\[0\]\.u_pe\.neu_(position|valid)_q", 84, 4),
]
TOP_CANDIDATES = [
    ("calibration bus requests", r"u_cal_bus\.u_stage\[\d\]\.u_core\.(tile|write|addr|wdata)_q", 294, 6),
]


class RunError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise RunError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_report(run):
    try:
        report = json.loads(Path(run, "report.json").read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"cannot read {run}/report.json: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "period_clk_ns", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if key not in figures:
            raise RunError(f"{run}/report.json has no figure {key}")
    return report["top"], figures


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        raise RunError(f"{path}:1: not the instance table's header")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise RunError(f"{path}:{number}: cannot parse {line[:80]!r}")
        table[fields[0]] = (fields[1], internal, switching, leakage)
    return table


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            if not match:
                raise RunError(f"{path}:{number}: cannot parse {line[:80]!r}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise RunError(f"{path}: no activity")
    return activity


def read_netlist(path, top):
    text = "\n".join(read_lines(path))
    start = re.search(rf"^module\s+{top}\b", text, re.MULTILINE)
    if not start:
        raise RunError(f"{path}: no module {top}")
    body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise RunError(f"{path}: cannot parse {statement[:80]!r}")
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def connect(cells):
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


def clock_network(cells, sinks, ports):
    """Cells that drive a net reached from a clock port through buffers, inverters and clock gates."""
    found, nets = set(), list(ports)
    while nets:
        for name, pin in sinks[nets.pop()]:
            master, pins = cells[name]
            through = (PASS_THROUGH.match(master) and pin == "A") or (CLOCK_GATE.match(master) and pin == "CLK")
            if through and name not in found:
                found.add(name)
                nets.extend(net for out, net in pins.items() if out in OUTPUTS)
    return found


def store_bank(name, widths):
    indices = re.findall(r"\[(\d+)\]", name)
    if not indices:
        raise RunError(f"{name} has no bank index")
    if len(indices) > 1:
        return int(indices[0])
    return int(indices[0]) * 2 // widths[name.split("[")[0]]


def assign_units(cells, drivers, sinks, clock, registers, level):
    """Units by name. A cell without one goes to the unit of the nearest register it feeds, or else that feeds it."""
    widths = collections.Counter(name.split("[")[0] for name in registers if name.startswith("u_store."))
    unit = {}
    for name in cells:
        if name in clock:
            unit[name] = "clock tree"
            continue
        for label, pattern in TILE_UNITS if level == "puw_tile" else TOP_UNITS:
            if pattern and re.match(pattern, name):
                unit[name] = f"store bank {store_bank(name, widths)}" if label.startswith("store") else label
                break
        else:
            if name in registers:
                unit[name] = "others"

    def spread(neighbours):
        queue = collections.deque(name for name in cells if unit.get(name, "clock tree") != "clock tree")
        while queue:
            name = queue.popleft()
            for other in neighbours(cells[name][1]):
                if other not in unit and STANDARD.search(cells[other][0]):
                    unit[other] = unit[name]
                    queue.append(other)

    spread(lambda pins: [drivers[net] for pin, net in pins.items() if pin not in OUTPUTS and pin != "CLK"
                         and net in drivers])
    spread(lambda pins: [sink for pin, net in pins.items() if pin in OUTPUTS for sink, _ in sinks[net]])
    return unit


def analyse(run):
    level, figures = read_report(run)
    table = read_instances(Path(run, "power/instances.tsv"))
    activity = read_activity(Path(run, "activity/activity.tcl"))
    cells = read_netlist(Path(run, "layout/final.v"), level)
    constraints = "\n".join(read_lines(Path(run, "power/mode.sdc")))
    ports = re.findall(r"create_clock .*\[get_ports \{(\w+)\}\]", constraints)
    if not ports:
        raise RunError(f"{run}/power/mode.sdc: no clock on a port")

    # activity is toggles per second
    period = figures["period_clk_ns"]
    toggles = activity.get("clk", 0.0) * period * 1e-9
    if abs(toggles - 2.0) > 0.1:
        raise RunError(f"clk toggles {toggles:.2f} times in a {period} ns period, not twice")

    # totals
    own = {name: row for name, row in table.items() if STANDARD.search(row[0])}
    for name, row in own.items():
        if name not in cells and not PHYSICAL.match(row[0]) and sum(row[1:]) > 0:
            raise RunError(f"{name} draws power but is not in the netlist")
    for name in cells:
        if name not in table:
            raise RunError(f"{name} of the netlist is not in the instance table")
    macro_mw = figures.get("macro_power_mw", 0.0)
    own_mw = sum(sum(row[1:]) for row in own.values()) * 1e3
    if abs(own_mw + macro_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise RunError(f"the cells sum to {own_mw:.3f} mW and the macros {macro_mw:.3f} mW, "
                       f"the report says {figures['power_mw']:.3f} mW")

    drivers, sinks = connect(cells)
    clock = clock_network(cells, sinks, ports)
    registers = {name for name, (master, pins) in cells.items()
                 if "CLK" in pins and name not in clock and STANDARD.search(master)}
    unit = assign_units(cells, drivers, sinks, clock, registers, level)

    # registers
    flops = {}
    for name in registers:
        clock_density = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock_density is None or output is None:
            raise RunError(f"no activity on the clock or output of {name}")
        edges = clock_density / 2
        leaf = drivers.get(cells[name][1]["CLK"])
        flops[name] = {"edges": edges, "hold": 1 - output / edges if edges else 1.0, "row": own[name],
                       "leaf": leaf if leaf in clock else None}

    # The clock pin's share is the internal energy per edge of the master's quietest register.
    quiet = {}
    for flop in flops.values():
        if flop["edges"]:
            energy = flop["row"][1] / flop["edges"]
            quiet[flop["row"][0]] = min(quiet.get(flop["row"][0], energy), energy)
    leaf_sinks = collections.Counter(flop["leaf"] for flop in flops.values())
    for flop in flops.values():
        flop["pin_w"] = quiet.get(flop["row"][0], 0.0) * flop["edges"]
        flop["leaf_w"] = sum(own[flop["leaf"]][1:3]) / leaf_sinks[flop["leaf"]] if flop["leaf"] else 0.0

    # groups and units
    groups = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    units = collections.defaultdict(collections.Counter)
    for name, row in own.items():
        group = GROUPS[0] if name in clock else GROUPS[1] if name in registers else GROUPS[2]
        label = unit.get(name, "others")
        groups[group][0] += not PHYSICAL.match(row[0])
        for index in (1, 2, 3):
            groups[group][index] += row[index]
        units[label]["cells"] += not PHYSICAL.match(row[0])
        units[label][group] += row[1] + row[2]
        units[label]["leakage"] += row[3]

    gates = [sum(row[1:]) for row in own.values() if CLOCK_GATE.match(row[0])]
    return {"level": level, "figures": figures, "own_mw": own_mw, "macro_mw": macro_mw, "groups": groups,
            "units": units, "flops": flops, "unit": unit, "cells": cells, "own": own, "drivers": drivers,
            "sinks": sinks, "gate_w": sum(gates) / len(gates) if gates else None,
            "hold_buffers": [sum(row[1:]) for name, row in own.items() if re.match(r"hold\d+$", name)]}


def estimate(result, gate_w):
    flops, rows = result["flops"], []
    for label, pattern, expected, gates in TILE_CANDIDATES if result["level"] == "puw_tile" else TOP_CANDIDATES:
        chosen = [name for name in flops if re.match(pattern, name)]
        if pattern == STORE:
            chosen = [name for name in chosen if label.startswith(result["unit"][name])]
        if not chosen:
            raise RunError(f"no register matches the candidate {label!r}")

        # A hold mux is the only load of the D net of a register with an enable.
        muxes = set()
        for name in chosen:
            net = result["cells"][name][1].get("D")
            if ENABLE.search(name) and len(result["sinks"][net]) == 1 and net in result["drivers"]:
                muxes.add(result["drivers"][net])

        pin = sum(flops[name]["hold"] * flops[name]["pin_w"] for name in chosen)
        leaf = sum(flops[name]["hold"] * flops[name]["leaf_w"] for name in chosen)
        rows.append({"label": label, "registers": len(chosen), "expected": expected, "gates": gates,
                     "hold": sum(flops[name]["hold"] for name in chosen) / len(chosen), "pin": pin, "leaf": leaf,
                     "gate": gates * gate_w, "saving": pin + leaf - gates * gate_w, "muxes": len(muxes),
                     "mux_w": sum(sum(result["own"][mux][1:]) for mux in muxes)})
    return rows


def print_table(title, headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in text) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n\n{rule}")
    for number, row in enumerate(text):
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            print(rule)
    print(rule)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def unit_order(result):
    names = [label for label, _ in (TILE_UNITS if result["level"] == "puw_tile" else TOP_UNITS)]
    return names + ["clock tree"] + (["others"] if "others" in result["units"] else [])


def unit_total(result, label):
    entry = result["units"][label]
    return sum(entry[key] for key in GROUPS + ["leakage"])


def unit_flops(result, label):
    return [flop for name, flop in result["flops"].items() if label in ("all", result["unit"][name])]


def mean_hold(result, label):
    holds = [flop["hold"] for flop in unit_flops(result, label)]
    return f"{sum(holds) / len(holds):.3f}" if holds else ""


def report(run, result, gate_w):
    figures = result["figures"]
    print(f"Run {run}: {result['level']}, {figures['power_mw']:.3f} mW on the workload")

    rows = [[group, entry[0], *map(mw, entry[1:]), mw(sum(entry[1:]))] for group, entry in result["groups"].items()]
    total = [sum(entry[index] for entry in result["groups"].values()) for index in range(4)]
    rows.append(["own cells", total[0], *map(mw, total[1:]), mw(sum(total[1:]))])
    if result["macro_mw"]:
        rows.append(["tiles (macros)", "", "", "", "", f"{result['macro_mw']:.3f}"])
        rows.append(["block", "", "", "", "", f"{figures['power_mw']:.3f}"])
    print_table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)
    print(f"\nThe report's own split: clock {figures['clock_power_mw']:.3f}, sequential "
          f"{figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f} mW.")

    rows = []
    for label in unit_order(result):
        entry = result["units"][label]
        rows.append([label, entry["cells"], *(mw(entry[key]) for key in (GROUPS[1], GROUPS[2], GROUPS[0], "leakage")),
                     mw(unit_total(result, label))])
    print_table("Power by unit (mW)", ["Unit", "Cells", "Registers", "Combinational", "Clock", "Leakage", "Total"],
                rows)
    hold_buffers = result["hold_buffers"]
    print(f"\nHold buffers (hold*) among them: {len(hold_buffers)} cells, {mw(sum(hold_buffers))} mW.")

    rows = []
    for label in unit_order(result) + ["all"]:
        chosen = unit_flops(result, label)
        if chosen:
            rows.append([label, len(chosen), mean_hold(result, label), mw(sum(sum(flop["row"][1:]) for flop in chosen)),
                         mw(sum(flop["hold"] * flop["pin_w"] for flop in chosen))])
    print_table("Registers holding their value", ["Unit", "Registers", "Mean hold share", "Register power (mW)",
                                                  "Clock pin on held edges (mW)"], rows)

    rows = estimate(result, gate_w)
    total = {key: sum(row[key] for row in rows) for key in ("registers", "pin", "leaf", "gates", "gate", "saving",
                                                              "muxes", "mux_w")}
    table = [[row["label"], f"{row['registers']}/{row['expected']}", f"{row['hold']:.3f}", mw(row["pin"]),
              mw(row["leaf"]), row["gates"], mw(row["gate"]), mw(row["saving"]), row["muxes"], mw(row["mux_w"])]
             for row in rows]
    table.append(["total", total["registers"], "", mw(total["pin"]), mw(total["leaf"]), total["gates"],
                  mw(total["gate"]), mw(total["saving"]), total["muxes"], mw(total["mux_w"])])
    print_table(f"Estimated saving of unit clock gates (mW), {gate_w * 1e6:.2f} uW a gate",
                ["Candidate", "Registers", "Mean hold", "Clock pin", "Leaf share", "Gates", "Gate power", "Saving",
                 "Hold muxes", "Mux power"], table)
    own = result["own_mw"]
    print(f"\nOwn cells {own:.3f} mW, after the gates {own - total['saving'] * 1e3:.3f} mW, "
          f"and with the hold muxes removed too {own - (total['saving'] + total['mux_w']) * 1e3:.3f} mW.")


def compare(before, after):
    rows = []
    for group in GROUPS:
        old, new = sum(before["groups"][group][1:]), sum(after["groups"][group][1:])
        rows.append([group, mw(old), mw(new), f"{(new - old) * 1e3:+.3f}"])
    pairs = [("own cells", before["own_mw"], after["own_mw"])]
    if before["macro_mw"] or after["macro_mw"]:
        pairs.append(("block", before["figures"]["power_mw"], after["figures"]["power_mw"]))
    rows += [[label, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"] for label, old, new in pairs]
    print_table("Before and after by group (mW)", ["Group", "Before", "After", "Change"], rows)

    rows = []
    for label in unit_order(after):
        old, new = unit_total(before, label), unit_total(after, label)
        rows.append([label, mw(old), mw(new), f"{(new - old) * 1e3:+.3f}", mean_hold(before, label),
                     mean_hold(after, label)])
    print_table("Before and after by unit (mW)", ["Unit", "Before", "After", "Change", "Hold before", "Hold after"],
                rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/puw_tile-eco1")
    parser.add_argument("--before", help="an earlier run of the same level to compare with")
    parser.add_argument("--gate-uw", type=float,
                        help="power of one unit clock gate in uW (default: the mean of the run's own clock gates)")
    arguments = parser.parse_args()

    try:
        result = analyse(arguments.run)
        gate_w = arguments.gate_uw * 1e-6 if arguments.gate_uw is not None else result["gate_w"]
        if gate_w is None:
            raise RunError("the run has no clock gate to take a gate's power from, give --gate-uw")
        report(arguments.run, result, gate_w)
        if arguments.before:
            before = analyse(arguments.before)
            if before["level"] != result["level"]:
                raise RunError(f"{arguments.before} is a {before['level']} run and {arguments.run} is not")
            compare(before, result)
    except RunError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a release's abstract and pin table to a base release's: the same macro, pins, layers, shape
sizes, edges and order along each edge, while the outline and the pin positions may change, or with
--exact the same files line for line."""

import argparse
import math
import re
import sys
from bisect import bisect_left
from collections import Counter

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
MACRO_PROPERTIES = ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE")
VIA_STATEMENTS = {"VIARULE", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                  "PATTERN", "RESISTANCE", "RECT", "POLYGON"}
DIRECTIONS = {"INPUT", "OUTPUT", "OUTPUT TRISTATE", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK"}
SUPPLY = {"POWER", "GROUND"}
COLUMNS = ("port", "direction", "edge", "order", "layer", "x_um", "y_um")
EDGES = ("west", "east", "south", "north")
EDGE_GAP = 1.0
MOVE = 0.0005


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), start=1):
            self.items.extend((number, token) for token in TOKEN.findall(line.split("#", 1)[0]))
        self.position = 0
        self.line = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def next(self):
        if self.position >= len(self.items):
            raise LefError(f"file ends early after line {self.line}")
        self.line, token = self.items[self.position]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def error(self, message):
        return LefError(f"line {self.line}: {message}")


# Reading the abstract

def numbers(tokens, words, keyword, count=None):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise tokens.error(f"{keyword} {' '.join(words)} not understood")
    if count and len(values) != count or not count and (len(values) < 6 or len(values) % 2):
        raise tokens.error(f"{keyword} {' '.join(words)} has the wrong number of coordinates")
    return values


def read_geometry(tokens, context):
    """Shapes of a PORT or OBS up to its END, as (kind, layer or via name, coordinates)."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement()
        if word == "LAYER":
            if len(words) != 1:
                raise tokens.error(f"{context}: LAYER {' '.join(words)} not understood")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise tokens.error(f"{context}: {word} before any LAYER")
            if "ITERATE" in words:
                raise tokens.error(f"{context}: {word} ITERATE not understood")
            shapes.append((word, layer, numbers(tokens, words, word, 4 if word == "RECT" else None)))
        elif word == "VIA":
            if words and words[0] == "MASK":
                words = words[2:]
            if len(words) != 3:
                raise tokens.error(f"{context}: VIA {' '.join(words)} not understood")
            shapes.append(("VIA", words[2], numbers(tokens, words[:2], "VIA", 2)))
        else:
            raise tokens.error(f"{context}: {word} not understood")


def read_pin(tokens, name):
    pin = {"name": name, "properties": {}, "shapes": []}
    while True:
        word = tokens.next()
        if word in ("DIRECTION", "USE", "SHAPE"):
            value = " ".join(tokens.statement())
            if word == "DIRECTION" and value not in DIRECTIONS or word == "USE" and value not in USES:
                raise tokens.error(f"PIN {name}: {word} {value} not understood")
            pin["properties"][word] = value
        elif word == "PORT":
            pin["shapes"] += read_geometry(tokens, f"PIN {name}")
        elif word == "END":
            if tokens.next() != name:
                raise tokens.error(f"PIN {name} ends with another name")
            return pin
        else:
            raise tokens.error(f"PIN {name}: {word} not understood")


def read_macro(tokens, name):
    macro = {"name": name, "properties": {}, "size": None, "pins": {}, "obs": None}
    while True:
        word = tokens.next()
        if word in MACRO_PROPERTIES:
            value = " ".join(tokens.statement())
            previous = macro["properties"].get(word)
            macro["properties"][word] = f"{previous}; {value}" if previous else value
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise tokens.error(f"SIZE {' '.join(words)} not understood")
            macro["size"] = tuple(numbers(tokens, [words[0], words[2]], "SIZE", 2))
        elif word == "PIN":
            pin = read_pin(tokens, tokens.next())
            if pin["name"] in macro["pins"]:
                raise tokens.error(f"PIN {pin['name']} given twice")
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            macro["obs"] = (macro["obs"] or []) + read_geometry(tokens, "OBS")
        elif word == "END":
            if tokens.next() != name:
                raise tokens.error(f"MACRO {name} ends with another name")
            return macro
        else:
            raise tokens.error(f"MACRO {name}: {word} not understood")


def read_via(tokens, name):
    if tokens.peek() in ("DEFAULT", "GENERATED"):
        tokens.next()
    layers = set()
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise tokens.error(f"VIA {name} ends with another name")
            return layers
        words = tokens.statement()
        if word == "LAYER" and len(words) == 1:
            layers.add(words[0])
        elif word == "LAYERS":
            layers.update(words)
        elif word not in VIA_STATEMENTS:
            raise tokens.error(f"VIA {name}: {word} not understood")


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise LefError("empty file")
    tokens = Tokens(text)
    lef = {"header": {}, "units": None, "vias": {}, "macros": []}
    while True:
        if tokens.peek() is None:
            raise LefError("no END LIBRARY, so the file may be cut short")
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            lef["header"][word] = " ".join(tokens.statement())
        elif word == "UNITS":
            read_units(tokens, lef)
        elif word == "VIA":
            name = tokens.next()
            lef["vias"][name] = read_via(tokens, name)
        elif word == "MACRO":
            lef["macros"].append(read_macro(tokens, tokens.next()))
        elif word == "END" and tokens.next() == "LIBRARY":
            if tokens.peek() is not None:
                raise tokens.error("text after END LIBRARY")
            break
        else:
            raise tokens.error(f"{word} not understood")

    if len(lef["macros"]) != 1:
        raise LefError(f"{len(lef['macros'])} macros, expected one")
    macro = lef["macros"][0]
    for pin in list(macro["pins"].values()) + [{"name": "OBS", "shapes": macro["obs"] or []}]:
        for kind, name, _ in pin["shapes"]:
            if kind == "VIA" and name not in lef["vias"]:
                raise LefError(f"{pin['name']}: VIA {name} is not defined in the file")
    if macro["size"] is None:
        raise LefError(f"MACRO {macro['name']} has no SIZE")
    if lef["units"] is None:
        raise LefError("no UNITS DATABASE MICRONS")
    return lef


def read_units(tokens, lef):
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != "UNITS":
                raise tokens.error("UNITS ends with another name")
            return
        words = tokens.statement()
        if word == "DATABASE" and len(words) == 2 and words[0] == "MICRONS" and words[1].isdigit():
            lef["units"] = int(words[1])
        else:
            lef["header"][f"UNITS {word}"] = " ".join(words)


# Shapes and layers

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def layers_of(shapes, vias):
    layers = set()
    for kind, name, _ in shapes:
        layers.update(vias[name] if kind == "VIA" else {name})
    return sorted(layers, key=natural)


def shape_sizes(shapes, units):
    """Each shape without its position: width and height of a RECT, the outline of a POLYGON."""
    sizes = Counter()
    for kind, name, values in shapes:
        grid = [round(value * units) for value in values]
        if kind == "RECT":
            sizes[f"{name} {abs(grid[2] - grid[0]) / units:g}x{abs(grid[3] - grid[1]) / units:g}"] += 1
        elif kind == "POLYGON":
            x0, y0 = min(grid[0::2]), min(grid[1::2])
            outline = ",".join(f"{x - x0}/{y - y0}" for x, y in zip(grid[0::2], grid[1::2]))
            sizes[f"{name} polygon {outline}"] += 1
        else:
            sizes[f"via {name}"] += 1
    return sizes


def listing(entries, limit=4):
    shown = "; ".join(entries[:limit])
    return shown + (f"; and {len(entries) - limit} more" if len(entries) > limit else "")


class Report:
    def __init__(self):
        self.lines = []
        self.items = 0
        self.failed = 0

    def item(self, label, passed, detail):
        line = f"{label}: {detail} {'PASS' if passed else 'FAIL'}"
        print(line)
        self.lines.append(line)
        self.items += 1
        self.failed += not passed

    def note(self, line):
        print(line)
        self.lines.append(line)


# Comparing the abstracts

def compare_header(report, base, new, names):
    keys = sorted(set(base["header"]) | set(new["header"]))
    differing = [f"{key} {base['header'].get(key, 'absent')} in {names[0]}, {new['header'].get(key, 'absent')} "
                 f"in {names[1]}" for key in keys if base["header"].get(key) != new["header"].get(key)]
    if base["units"] != new["units"]:
        differing.append(f"DATABASE MICRONS {base['units']} in {names[0]}, {new['units']} in {names[1]}")
    shown = ", ".join(f"{key} {base['header'][key]}" for key in keys if key in base["header"])
    report.item("lef header", not differing,
                listing(differing) if differing else f"{shown}, DATABASE MICRONS {base['units']}")


def compare_macro(report, base, new, names):
    report.item("lef MACRO", base["name"] == new["name"],
                f"{base['name']} in both" if base["name"] == new["name"]
                else f"{base['name']} in {names[0]}, {new['name']} in {names[1]}")
    for key in MACRO_PROPERTIES:
        old, now = base["properties"].get(key), new["properties"].get(key)
        if old == now:
            report.item(f"lef {key}", True, f"{old} in both" if old else "absent in both")
        else:
            report.item(f"lef {key}", False, f"{old or 'absent'} in {names[0]}, {now or 'absent'} in {names[1]}")

    (width, height), (new_width, new_height) = base["size"], new["size"]
    change = (new_width * new_height) / (width * height) - 1 if width * height else math.inf
    if (width, height) == (new_width, new_height):
        detail = f"outline {width:.3f} x {height:.3f} um in both"
    else:
        detail = (f"outline {width:.3f} x {height:.3f} -> {new_width:.3f} x {new_height:.3f} um, "
                  f"area {change * 100:+.1f}%")
    report.item("lef SIZE", new_width > 0 and new_height > 0, detail)


def compare_pins(report, base, new, names):
    base_pins, new_pins = base["macro"]["pins"], new["macro"]["pins"]
    only_base = sorted(set(base_pins) - set(new_pins), key=natural)
    only_new = sorted(set(new_pins) - set(base_pins), key=natural)
    common = sorted(set(base_pins) & set(new_pins), key=natural)
    missing = [f"{name} only in {names[0]}" for name in only_base] + [f"{name} only in {names[1]}" for name in only_new]
    report.item("lef pins", not missing and bool(common),
                listing(missing) if missing else f"{len(common)} in both")

    for key in ("DIRECTION", "USE", "SHAPE"):
        differing = []
        for name in common:
            old, now = base_pins[name]["properties"].get(key), new_pins[name]["properties"].get(key)
            if old != now:
                differing.append(f"{name} {old or 'absent'} in {names[0]}, {now or 'absent'} in {names[1]}")
        present = sum(1 for name in common if key in base_pins[name]["properties"])
        report.item(f"lef pin {key}", not differing,
                    listing(differing) if differing else f"equal on {len(common)} pins, given on {present}")

    signals = [name for name in common if base_pins[name]["properties"].get("USE") not in SUPPLY]
    supplies = [name for name in common if base_pins[name]["properties"].get("USE") in SUPPLY]
    compare_signal_pins(report, base, new, names, signals)
    compare_pin_places(report, base, new, names, signals)
    compare_supply_pins(report, base, new, names, supplies, only_base + only_new)


def compare_signal_pins(report, base, new, names, signals):
    base_pins, new_pins = base["macro"]["pins"], new["macro"]["pins"]
    layer_changes, size_changes, empty = [], [], []
    shapes = 0
    for name in signals:
        old, now = base_pins[name], new_pins[name]
        if not old["shapes"] or not now["shapes"]:
            empty.append(f"{name} has no shape in {names[0] if not old['shapes'] else names[1]}")
            continue
        old_layers, new_layers = layers_of(old["shapes"], base["vias"]), layers_of(now["shapes"], new["vias"])
        if old_layers != new_layers:
            layer_changes.append(f"{name} {'/'.join(old_layers)} in {names[0]}, {'/'.join(new_layers)} in {names[1]}")
        old_sizes, new_sizes = shape_sizes(old["shapes"], base["units"]), shape_sizes(now["shapes"], new["units"])
        if old_sizes != new_sizes:
            lost = ", ".join(sorted((old_sizes - new_sizes).elements())) or "none"
            gained = ", ".join(sorted((new_sizes - old_sizes).elements())) or "none"
            size_changes.append(f"{name} shapes {lost} in {names[0]} only, {gained} in {names[1]} only")
        shapes += len(old["shapes"])
    layers = Counter("/".join(layers_of(base_pins[name]["shapes"], base["vias"])) for name in signals)
    report.item("lef signal pin layers", not layer_changes and not empty and bool(signals),
                listing(empty + layer_changes) if empty or layer_changes else
                f"equal on {len(signals)} pins (" + ", ".join(f"{count} {layer}" for layer, count in
                                                          sorted(layers.items())) + ")")
    report.item("lef signal pin shapes", not size_changes and not empty and bool(signals),
                listing(empty + size_changes) if empty or size_changes else
                f"{shapes} shapes of equal size on {len(signals)} pins, positions not compared")


def pin_places(lef, names):
    """Edge of each named pin's shapes against the outline, and its rank along that edge."""
    width, height = lef["macro"]["size"]
    places = {}
    for name in names:
        values = [value for kind, _, value in lef["macro"]["pins"][name]["shapes"] if kind != "VIA"]
        if not values:
            continue
        xs = [x for points in values for x in points[0::2]]
        ys = [y for points in values for y in points[1::2]]
        gaps = {"west": min(xs), "east": width - max(xs), "south": min(ys), "north": height - max(ys)}
        edge = min(gaps, key=gaps.get)
        centre = (min(xs) + max(xs)) / 2 if edge in ("south", "north") else (min(ys) + max(ys)) / 2
        places[name] = {"edge": edge, "gap": gaps[edge], "along": round(centre * lef["units"])}

    # Pins at the same place along an edge share a rank, to avoid an order made up from file order.
    for edge in EDGES:
        members = sorted((place["along"], name) for name, place in places.items() if place["edge"] == edge)
        for along, name in members:
            places[name]["order"] = bisect_left(members, (along, ""))
    return places


def compare_pin_places(report, base, new, names, signals):
    old_places, new_places = pin_places(base, signals), pin_places(new, signals)
    problems, reordered = [], []
    for name in signals:
        old, now = old_places.get(name), new_places.get(name)
        if old is None or now is None:
            problems.append(f"{name} has no rectangle in {names[0] if old is None else names[1]}")
        elif now["gap"] > EDGE_GAP or old["gap"] > EDGE_GAP:
            problems.append(f"{name} lies on no edge in {names[0] if old['gap'] > EDGE_GAP else names[1]}")
        elif old["edge"] != now["edge"]:
            problems.append(f"{name} {old['edge']} edge in {names[0]}, {now['edge']} edge in {names[1]}")
        elif old["order"] != now["order"]:
            reordered.append(f"{name} {old['edge']} edge order {old['order']} in {names[0]}, "
                             f"{now['order']} in {names[1]}")
    problems += reordered
    counts = Counter(place["edge"] for place in old_places.values())
    report.item("lef signal pin edges", not problems and bool(signals),
                listing(problems) if problems else
                f"{len(signals)} pins keep their edge and order (" +
                ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if counts[edge]) + ")")


def compare_supply_pins(report, base, new, names, supplies, unmatched):
    base_pins, new_pins = base["macro"]["pins"], new["macro"]["pins"]
    differing, counts = [], []
    for name in supplies:
        old, now = base_pins[name], new_pins[name]
        old_layers, new_layers = layers_of(old["shapes"], base["vias"]), layers_of(now["shapes"], new["vias"])
        if old_layers != new_layers:
            differing.append(f"{name} layers {' '.join(old_layers) or 'none'} in {names[0]}, "
                             f"{' '.join(new_layers) or 'none'} in {names[1]}")
        if not now["shapes"]:
            differing.append(f"{name} has no shape in {names[1]}")
        counts.append(f"{name} {'/'.join(old_layers)} {len(old['shapes'])} -> {len(now['shapes'])} shapes")
    unmatched_supplies = [name for name in unmatched
                          if (base["macro"]["pins"].get(name) or new["macro"]["pins"].get(name))
                          ["properties"].get("USE") in SUPPLY]
    if unmatched_supplies:
        differing.append("not in both: " + ", ".join(unmatched_supplies))
    report.item("lef supply pins", not differing and bool(supplies),
                listing(differing) if differing else ", ".join(counts) if counts else "none in either")


def compare_obs(report, base, new, names):
    old, now = base["macro"]["obs"], new["macro"]["obs"]
    if old is None and now is None:
        report.item("lef OBS", True, "absent in both")
        return
    old_layers = layers_of(old or [], base["vias"])
    new_layers = layers_of(now or [], new["vias"])
    if old is None or now is None or old_layers != new_layers:
        old_text = " ".join(old_layers) if old is not None else "absent"
        new_text = " ".join(new_layers) if now is not None else "absent"
        report.item("lef OBS", False, f"layers {old_text} in {names[0]}, {new_text} in {names[1]}")
    else:
        report.item("lef OBS", True, f"layers {' '.join(old_layers)} in both, "
                                     f"{len(old)} -> {len(now)} shapes")


# Line for line

def read_lines(path):
    """Lines as written, so that a changed line ending or a lost last newline differs too."""
    with open(path, newline="") as handle:
        return handle.read().split("\n")


def block_of(lines, index):
    """The LEF statement that opens the block holding a line, or the port of a pin table row."""
    if "\t" in lines[index]:
        port = lines[index].split("\t", 1)[0]
        return f"port {port}" if index else "the header"
    for number in range(index, -1, -1):
        words = lines[number].split()
        if words[:1] in (["PIN"], ["VIA"], ["MACRO"], ["OBS"], ["UNITS"]):
            return " ".join(words[:2])
    return "the header"


def shown(line):
    text = line if line.replace("\t", "").isprintable() and line == line.rstrip() else repr(line)
    return text if len(text) <= 160 else text[:157] + "..."


def compare_lines(report, label, paths, names, limit=3):
    try:
        base, new = (read_lines(path) for path in paths)
    except (OSError, UnicodeDecodeError) as error:
        report.item(f"{label} lines", False, f"not compared: {error}")
        return
    counts = [len(lines) - (lines[-1] == "") for lines in (base, new)]
    if base == new:
        report.item(f"{label} lines", bool(counts[0]), f"{counts[0]} lines equal in {names[0]} and {names[1]}")
        return

    length = max(len(base), len(new))
    differing = [index for index in range(length)
                 if index >= len(base) or index >= len(new) or base[index] != new[index]]
    first = differing[0]
    place = block_of(base if first < len(base) else new, first)
    report.item(f"{label} lines", False,
                f"first difference at line {first + 1} in {place}, {len(differing)} of {max(counts)} lines "
                f"differ in place ({counts[0]} lines in {names[0]}, {counts[1]} in {names[1]})")
    for index in differing[:limit]:
        for name, lines in zip(names, (base, new)):
            text = shown(lines[index]) if index < len(lines) else "no such line"
            report.note(f"  {label} line {index + 1} in {name}: {text}")


# Reading and comparing the pin tables

def read_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ValueError("empty file")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise ValueError(f"no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}
    pins = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"line {number} has {len(fields)} fields, the header {len(header)}")
        row = {column: fields[index[column]] for column in COLUMNS}
        if row["edge"] not in EDGES:
            raise ValueError(f"line {number}: edge {row['edge']} not understood")
        try:
            row["order"] = int(row["order"])
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise ValueError(f"line {number}: order or position not a number")
        if row["port"] in pins:
            raise ValueError(f"line {number}: {row['port']} given twice")
        pins[row["port"]] = row
    if not pins:
        raise ValueError("no pins below the header")
    return pins


def along(pin):
    return pin["x_um"] if pin["edge"] in ("south", "north") else pin["y_um"]


def check_order(report, pins, name):
    """The order column must rank the pins of each edge by position: west to east, south to north."""
    problems = []
    ties = 0
    for edge in EDGES:
        members = sorted((pin for pin in pins.values() if pin["edge"] == edge), key=lambda pin: pin["order"])
        if [pin["order"] for pin in members] != list(range(len(members))):
            problems.append(f"{edge} edge orders are not 0 to {len(members) - 1}")
        for before, after in zip(members, members[1:]):
            if along(after) < along(before):
                problems.append(f"{after['port']} order {after['order']} at {along(after):.3f} lies before "
                                f"{before['port']} order {before['order']} at {along(before):.3f} on the {edge} edge")
            ties += along(after) == along(before)
    counts = ", ".join(f"{sum(1 for pin in pins.values() if pin['edge'] == edge)} {edge}" for edge in EDGES)
    report.item(f"pins {name} order column", not problems,
                listing(problems) if problems else f"agrees with the positions ({counts}, {ties} ties)")


def check_against_lef(report, pins, lef, name):
    """The table's pins must be the abstract's signal pins, each within reach of its edge of the outline."""
    if lef is None:
        report.item(f"pins {name} against lef", False, "no abstract read, so nothing to hold the table to")
        return
    macro = lef["macros"][0]
    width, height = macro["size"]
    signals = {pin_name: pin for pin_name, pin in macro["pins"].items()
               if pin["properties"].get("USE") not in SUPPLY}
    problems = [f"{port} not in the lef" for port in sorted(set(pins) - set(signals), key=natural)]
    problems += [f"{pin_name} not in the table" for pin_name in sorted(set(signals) - set(pins), key=natural)]
    for port, pin in pins.items():
        gaps = {"west": pin["x_um"], "east": width - pin["x_um"], "south": pin["y_um"], "north": height - pin["y_um"]}
        nearest = min(gaps, key=gaps.get)
        if gaps[pin["edge"]] > EDGE_GAP or nearest != pin["edge"]:
            problems.append(f"{port} at ({pin['x_um']:.3f}, {pin['y_um']:.3f}) is not on the {pin['edge']} edge "
                            f"of {width:.3f} x {height:.3f}")
        if port in signals and [pin["layer"]] != layers_of(signals[port]["shapes"], lef["vias"]):
            problems.append(f"{port} layer {pin['layer']} in the table, "
                            f"{'/'.join(layers_of(signals[port]['shapes'], lef['vias']))} in the lef")
    report.item(f"pins {name} against lef", not problems,
                listing(problems) if problems else f"{len(pins)} pins on their edges, names and layers agree")


def compare_tables(report, base, new, names):
    only = [f"{port} only in {names[0]}" for port in sorted(set(base) - set(new), key=natural)]
    only += [f"{port} only in {names[1]}" for port in sorted(set(new) - set(base), key=natural)]
    common = sorted(set(base) & set(new), key=natural)
    report.item("pins set", not only, listing(only) if only else f"{len(common)} in both")

    for column in ("direction", "edge", "layer", "order"):
        differing = [f"{port} {base[port][column]} in {names[0]}, {new[port][column]} in {names[1]}"
                     for port in common if base[port][column] != new[port][column]]
        report.item(f"pins {column}", not differing,
                    listing(differing) if differing else f"equal on {len(common)} pins")

    moves = {port: math.hypot(new[port]["x_um"] - base[port]["x_um"], new[port]["y_um"] - base[port]["y_um"])
             for port in common}
    moved = [port for port, distance in moves.items() if distance > MOVE]
    if moved:
        farthest = max(moved, key=moves.get)
        detail = f"{len(moved)} of {len(common)} pins moved, largest move {moves[farthest]:.3f} um ({farthest})"
    else:
        detail = f"0 of {len(common)} pins moved, largest move 0.000 um"
    report.item("pins positions", bool(common), detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--base-name", required=True, help="label of the base release, such as 1.2")
    parser.add_argument("--name", required=True, help="label of the release compared, such as 1.3")
    parser.add_argument("--exact", action="store_true",
                        help="the abstract and pin table must repeat the base release's line for line")
    parser.add_argument("--result", help="file to write the summary lines to as well")
    arguments = parser.parse_args()
    names = (arguments.base_name, arguments.name)
    report = Report()

    abstracts = []
    for path, name in ((arguments.base_lef, names[0]), (arguments.lef, names[1])):
        try:
            lef = read_lef(path)
            macro = lef["macros"][0]
            lef["macro"] = macro
            report.item(f"lef {name} read", True, f"{path}: MACRO {macro['name']}, {len(macro['pins'])} pins, "
                                                  f"{len(lef['vias'])} vias")
        except (OSError, UnicodeDecodeError, LefError) as error:
            lef = None
            report.item(f"lef {name} read", False, f"{path}: {error}")
        abstracts.append(lef)
    base_lef, new_lef = abstracts
    if arguments.exact:
        compare_lines(report, "lef", (arguments.base_lef, arguments.lef), names)
    elif base_lef and new_lef:
        compare_header(report, base_lef, new_lef, names)
        compare_macro(report, base_lef["macro"], new_lef["macro"], names)
        compare_pins(report, base_lef, new_lef, names)
        compare_obs(report, base_lef, new_lef, names)

    tables = []
    for path, name, lef in ((arguments.base_pins, names[0], base_lef), (arguments.pins, names[1], new_lef)):
        try:
            pins = read_table(path)
        except (OSError, UnicodeDecodeError, ValueError) as error:
            report.item(f"pins {name} read", False, f"{path}: {error}")
            tables.append(None)
            continue
        report.item(f"pins {name} read", True, f"{path}: {len(pins)} pins")
        if not arguments.exact:
            check_order(report, pins, name)
            check_against_lef(report, pins, lef, name)
        tables.append(pins)
    if arguments.exact:
        compare_lines(report, "pins", (arguments.base_pins, arguments.pins), names)
    elif tables[0] and tables[1]:
        compare_tables(report, tables[0], tables[1], names)

    compared = report.items
    verdict = report.failed == 0 and all(abstracts) and all(tables)
    report.item(f"handoff compare release={names[1]} against={names[0]}", verdict,
                f"{compared} items, {report.failed} failed" + (", line for line" if arguments.exact else ""))
    if arguments.result:
        with open(arguments.result, "w") as out:
            out.write("\n".join(report.lines) + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())

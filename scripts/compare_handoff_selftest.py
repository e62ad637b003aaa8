#!/usr/bin/env python3
"""Edited copies of a released abstract and pin table, on which compare_handoff.py must pass a
shrunk outline and fail a pin moved to another edge, a swapped order, a new layer or a lost pin,
or with --exact pass an unchanged copy and fail one pin moved by one routing track."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
SIZE = re.compile(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;.*)$")
TRACKS = re.compile(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                    r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);")


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def outline(lef):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    if not match:
        raise ValueError("the abstract has no SIZE")
    return float(match.group(1)), float(match.group(2))


def edge_of(box, size):
    x1, y1, x2, y2 = box
    gaps = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(gaps, key=gaps.get)


def place(x, y, edge, old, new):
    """Scale a pin along its edge and keep it on that edge of the new outline."""
    if edge in ("south", "north"):
        return x * new[0] / old[0], y + (new[1] - old[1] if edge == "north" else 0)
    return x + (new[0] - old[0] if edge == "east" else 0), y * new[1] / old[1]


# Pin table as text

def read_rows(text):
    lines = text.splitlines()
    header = lines[0].split("\t")
    return header, [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def write_rows(header, rows):
    return "\n".join(["\t".join(header)] + ["\t".join(row[column] for column in header) for row in rows]) + "\n"


def edge_rows(rows, edge):
    return sorted((row for row in rows if row["edge"] == edge), key=lambda row: int(row["order"]))


# Abstract as text

def pin_block(lef, name):
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^\s*END {re.escape(name)}\n", lef, re.S | re.M)
    if not match:
        raise ValueError(f"no PIN {name} in the abstract")
    return match


def pin_rect(lef, name):
    block = pin_block(lef, name)
    rects = [line for line in block.group(0).splitlines() if RECT.match(line)]
    if len(rects) != 1:
        raise ValueError(f"PIN {name} has {len(rects)} rectangles, the faults need one")
    return rects[0]


def replace_in_pin(lef, name, old, new):
    block = pin_block(lef, name)
    if old not in block.group(0):
        raise ValueError(f"PIN {name} has no line {old.strip()}")
    return lef[:block.start()] + block.group(0).replace(old, new, 1) + lef[block.end():]


def centred_rect(line, x, y):
    match = RECT.match(line)
    x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
    half_width, half_height = (x2 - x1) / 2, (y2 - y1) / 2
    corners = (x - half_width, y - half_height, x + half_width, y + half_height)
    return match.group(1) + " ".join(number(value) for value in corners) + match.group(6)


# Good copy

def shrink(lef, table, scale):
    """Scale the outline, move every signal pin along its edge and keep every other supply shape."""
    old = outline(lef)
    new = (round(old[0] * scale, 3), round(old[1] * scale, 3))
    lines = []
    pin = None
    supply = obs = False
    layer = None
    counts = {}
    for line in lef.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, supply, counts = words[1], False, {}
        elif pin and words == ["END", pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            obs = True
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]

        size = SIZE.match(line)
        rect = RECT.match(line)
        if size:
            line = f"{size.group(1)}{number(new[0])}{size.group(3)}{number(new[1])}{size.group(5)}"
        elif pin and supply and (rect or words[:1] == ["VIA"]):
            key = ("RECT", layer) if rect else ("VIA", words[-2])
            counts[key] = counts.get(key, 0) + 1
            if counts[key] % 2 == 0:
                continue
        elif pin and rect:
            box = [float(value) for value in rect.group(2, 3, 4, 5)]
            x, y = place((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, edge_of(box, old), old, new)
            line = centred_rect(line, round(x, 3), round(y, 3))
        elif obs and rect and [float(value) for value in rect.group(2, 3, 4, 5)] == [0, 0, old[0], old[1]]:
            line = f"{rect.group(1)}0 0 {number(new[0])} {number(new[1])}{rect.group(6)}"
        lines.append(line)

    header, rows = read_rows(table)
    for row in rows:
        x, y = place(float(row["x_um"]), float(row["y_um"]), row["edge"], old, new)
        row["x_um"], row["y_um"] = f"{x:.3f}", f"{y:.3f}"
    return "\n".join(lines) + "\n", write_rows(header, rows), f"outline x{scale:g} to {new[0]:g} x {new[1]:g} um"


# Faulty copies

def move_to_edge(lef, table):
    header, rows = read_rows(table)
    source = "west" if edge_rows(rows, "west") else "south"
    moving = edge_rows(rows, source)[-1]
    target = "south" if source == "north" else "north"
    neighbours = edge_rows(rows, target)
    x = float(neighbours[0]["x_um"]) - 1.0
    y = float(neighbours[0]["y_um"])
    for row in neighbours:
        row["order"] = str(int(row["order"]) + 1)
    moving.update(edge=target, order="0", x_um=f"{x:.3f}", y_um=f"{y:.3f}")
    rect = pin_rect(lef, moving["port"])
    lef = replace_in_pin(lef, moving["port"], rect, centred_rect(rect, x, y))
    expected = [("lef signal pin edges", moving["port"]), ("pins edge", moving["port"])]
    return lef, write_rows(header, rows), expected, f"{moving['port']} from the {source} to the {target} edge"


def neighbours(rows):
    members = edge_rows(rows, "south")
    first, second = members[len(members) // 2], members[len(members) // 2 + 1]
    if first["layer"] != second["layer"]:
        raise ValueError(f"{first['port']} and {second['port']} lie on different layers")
    return first, second


def swap_order(lef, table):
    header, rows = read_rows(table)
    first, second = neighbours(rows)
    for column in ("x_um", "y_um", "order"):
        first[column], second[column] = second[column], first[column]
    rect_first, rect_second = pin_rect(lef, first["port"]), pin_rect(lef, second["port"])
    lef = replace_in_pin(lef, first["port"], rect_first, rect_second)
    lef = replace_in_pin(lef, second["port"], rect_second, rect_first)
    expected = [("lef signal pin edges", first["port"]), ("pins order", first["port"])]
    return lef, write_rows(header, rows), expected, f"{first['port']} and {second['port']} swapped on the south edge"


def stale_order(lef, table):
    """Swap two pins in the table only and leave their order numbers, as a table edited by hand would."""
    header, rows = read_rows(table)
    first, second = neighbours(rows)
    for column in ("x_um", "y_um"):
        first[column], second[column] = second[column], first[column]
    expected = [("order column", second["port"])]
    return lef, write_rows(header, rows), expected, \
        f"{first['port']} and {second['port']} swapped in the table, order column kept"


def change_layer(lef, table):
    header, rows = read_rows(table)
    members = edge_rows(rows, "south")
    row = members[len(members) // 3]
    layer = "M4" if row["layer"] != "M4" else "M5"
    lef = replace_in_pin(lef, row["port"], f"LAYER {row['layer']} ;", f"LAYER {layer} ;")
    note = f"{row['port']} from {row['layer']} to {layer}"
    row["layer"] = layer
    expected = [("lef signal pin layers", row["port"]), ("pins layer", row["port"])]
    return lef, write_rows(header, rows), expected, note


def remove_pin(lef, table):
    _, rows = read_rows(table)
    members = edge_rows(rows, "north")
    name = members[len(members) // 2]["port"]
    block = pin_block(lef, name)
    expected = [("lef pins", name), ("against lef", name)]
    return lef[:block.start()] + lef[block.end():], table, expected, f"PIN {name} taken out of the abstract"


def unknown_statement(lef, table):
    _, rows = read_rows(table)
    name = rows[0]["port"]
    block = pin_block(lef, name).group(0)
    direction = next(line for line in block.splitlines() if line.split()[:1] == ["DIRECTION"])
    lef = replace_in_pin(lef, name, direction, direction + "\n    ANTENNAGATEAREA 0.042 ;")
    return lef, table, [("read", "ANTENNAGATEAREA")], f"ANTENNAGATEAREA added to PIN {name}"


def drop_column(lef, table, column="order"):
    header, rows = read_rows(table)
    table = write_rows([name for name in header if name != column], rows)
    return lef, table, [("read", f"no column {column}")], f"column {column} taken out of the table"


# One routing track

def read_tracks(path):
    """Track grids of a DEF by layer and axis, in database units, from the lines ahead of its components."""
    units, tracks = None, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            match = TRACKS.match(line)
            if match:
                axis, start, count, step = match.group(1), *(int(value) for value in match.group(2, 3, 4))
                for layer in match.group(5).split():
                    tracks.setdefault((layer, axis), set()).add((start, count, step))
    if units is None or not tracks:
        raise ValueError(f"{path} has no UNITS or no TRACKS ahead of its components")
    return units, tracks


def move_one_track(lef, table, units, tracks, edge):
    """Move the middle pin of an edge to the next track of its layer along that edge, in both files."""
    header, rows = read_rows(table)
    members = edge_rows(rows, edge)
    if len(members) < 3:
        raise ValueError(f"{len(members)} pins on the {edge} edge")
    index = len(members) // 2
    row, following = members[index], members[index + 1]
    along, axis = ("x_um", "X") if edge in ("south", "north") else ("y_um", "Y")
    grids = tracks.get((row["layer"], axis), set())
    if len(grids) != 1:
        raise ValueError(f"{row['layer']} has {len(grids)} track grids along {axis}, the move needs one")
    start, count, step = next(iter(grids))

    # The pin must sit on a track in both files, and the next track must be free and inside the grid.
    position = round(float(row[along]) * units)
    rect = pin_rect(lef, row["port"])
    box = [float(value) for value in RECT.match(rect).group(2, 3, 4, 5)]
    centre = round((box[0] + box[2]) / 2 * units) if axis == "X" else round((box[1] + box[3]) / 2 * units)
    if centre != position or (position - start) % step:
        raise ValueError(f"{row['port']} at {position} in the table, {centre} in the abstract, "
                         f"off the {row['layer']} tracks from {start} by {step}")
    moved = position + step
    if moved >= round(float(following[along]) * units) or moved > start + (count - 1) * step:
        raise ValueError(f"no free {row['layer']} track after {row['port']}")

    pitch = step / units
    row[along] = f"{moved / units:.3f}"
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    shifted = centred_rect(rect, x + pitch, y) if axis == "X" else centred_rect(rect, x, y + pitch)
    lef = replace_in_pin(lef, row["port"], rect, shifted)
    note = f"{row['port']} moved one {row['layer']} track ({pitch:g} um) along the {edge} edge"
    return lef, write_rows(header, rows), row["port"], pitch, note


def exact_cases(arguments, lef, table):
    units, tracks = read_tracks(arguments.def_path)
    count = len(read_rows(table)[1])
    unchanged = [("lef lines", "lines equal"), ("pins lines", "lines equal")]
    cases = [("unchanged", lef, table, True, unchanged, "copy of the base files", True)]
    for edge in ("south", "west"):
        moved_lef, moved_table, port, pitch, note = move_one_track(lef, table, units, tracks, edge)
        found = [("lef lines", f"in PIN {port}, 1 of "), ("pins lines", f"in port {port}, 1 of ")]
        cases.append((f"track_{edge}", moved_lef, moved_table, False, found, note, True))

        # The same copy must pass the compare that lets pins move, and report exactly this move,
        # so that the line compare is seen to fail on the move alone.
        moves = [("pins positions", f"1 of {count} pins moved, largest move {pitch:.3f} um ({port})"),
                 ("lef signal pin edges", "keep their edge and order")]
        cases.append((f"track_{edge}_free", moved_lef, moved_table, True, moves, note + ", positions free", False))
    cases.append(("empty_both", "", "", False, [("read", "empty file"), ("lef lines", "0 lines equal")],
                  "empty abstract and pin table in both releases", True, ("", "")))
    return cases


# Running the comparison

def run_case(arguments, case, lef, table, expect_pass, expected, note, exact=False, base=None):
    folder = Path(arguments.scratch) / case
    folder.mkdir(parents=True, exist_ok=True)
    lef_path, table_path = folder / "puw_top.lef", folder / "puw_top_pins.tsv"
    for path, text in ((lef_path, lef), (table_path, table)):
        if text is None:
            path.unlink(missing_ok=True)
        else:
            path.write_text(text)
    base_lef, base_pins = arguments.base_lef, arguments.base_pins
    if base:
        base_lef, base_pins = folder / "base_puw_top.lef", folder / "base_puw_top_pins.tsv"
        base_lef.write_text(base[0])
        base_pins.write_text(base[1])
    command = [sys.executable, arguments.compare, "--base-lef", str(base_lef), "--lef", str(lef_path),
               "--base-pins", str(base_pins), "--pins", str(table_path),
               "--base-name", arguments.base_name, "--name", case, "--result", str(folder / "result.txt")]
    if exact:
        command.append("--exact")
    run = subprocess.run(command, capture_output=True, text=True)
    (folder / "compare.txt").write_text(run.stdout + run.stderr)
    failures = [line for line in run.stdout.splitlines() if line.endswith(" FAIL")]

    # A bad copy must exit 1 with a FAIL line from each check that should catch it, because a
    # crash or a usage error also exits non-zero. The good copy must report its changes as well
    # as pass, so a comparison that reads nothing is not taken for a good one.
    verdict = "PASS" if expect_pass else "FAIL"
    lines = [line for line in run.stdout.splitlines() if line.endswith(f" {verdict}")]
    found = [next((line for line in lines if label in line.split(": ", 1)[0] and text in line), None)
             for label, text in expected]
    missed = [f"{label} with {text}" for (label, text), line in zip(expected, found) if line is None]
    if expect_pass:
        good = run.returncode == 0 and not failures and not missed
        outcome = "passed as it must" if good else \
            f"exit {run.returncode}, {len(failures)} FAIL lines, no PASS from {', '.join(missed) or 'the checks'}"
    else:
        good = run.returncode == 1 and not missed and "Traceback" not in run.stderr
        outcome = "failed as it must" if good else \
            f"exit {run.returncode}, no FAIL from {', '.join(missed) or 'the checks'}"
    detail = " / ".join(line[:160] for line in found if line) or run.stderr.strip()[-200:]
    line = f"selftest {case}: {note}, {outcome} ({detail}) {'PASS' if good else 'FAIL'}"
    print(line)
    return line, good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--base-pins", required=True)
    parser.add_argument("--base-name", default="base", help="label of the base release, such as 1.2")
    parser.add_argument("--scratch", required=True, help="folder for the copies and their results")
    parser.add_argument("--scale", type=float, default=0.93, help="outline of the good copy against the base")
    parser.add_argument("--compare", default=str(Path(__file__).with_name("compare_handoff.py")),
                        help="comparison script to test")
    parser.add_argument("--exact", action="store_true", help="test the line for line compare")
    parser.add_argument("--def", dest="def_path", help="routed DEF of the base release, for its tracks")
    arguments = parser.parse_args()
    if arguments.exact and not arguments.def_path:
        parser.error("--exact needs --def")

    try:
        base_lef = Path(arguments.base_lef).read_text()
        base_table = Path(arguments.base_pins).read_text()
        if arguments.exact:
            cases = exact_cases(arguments, base_lef, base_table)
        else:
            shrunk_lef, shrunk_table, shrink_note = shrink(base_lef, base_table, arguments.scale)
            count = len(read_rows(base_table)[1])
            reported = [("lef SIZE", "->"), ("lef supply pins", "->"),
                        ("pins positions", f"{count} of {count} pins moved")]
            cases = [("good", shrunk_lef, shrunk_table, True, reported, shrink_note)]
            for label, lef, table in (("base", base_lef, base_table), ("shrunk", shrunk_lef, shrunk_table)):
                for name, fault in (("edge_move", move_to_edge), ("order_swap", swap_order),
                                    ("stale_order", stale_order), ("layer_change", change_layer),
                                    ("pin_removed", remove_pin), ("unknown_statement", unknown_statement)):
                    bad_lef, bad_table, expected, note = fault(lef, table)
                    cases.append((f"{name}_{label}", bad_lef, bad_table, False, expected, note))

        lines = base_lef.splitlines()
        cut = "\n".join(lines[:len(lines) // 2]) + "\n"
        bad_lef, bad_table, expected, note = drop_column(base_lef, base_table)
        unreadable = [("empty_lef", "", base_table, False, [("read", "empty file")], "empty abstract"),
                      ("cut_lef", cut, base_table, False, [("read", "file ends early")],
                       "abstract cut after half its lines"),
                      ("missing_table", base_lef, None, False, [("read", "No such file")], "no pin table"),
                      ("no_order_column", bad_lef, bad_table, False, expected, note)]
        cases += [case + (arguments.exact,) for case in unreadable]
    except (OSError, ValueError, StopIteration, IndexError) as error:
        print(f"compare selftest: could not build the copies: {error!r} FAIL")
        return 1

    results = [run_case(arguments, *case) for case in cases]
    expected = sum(1 for _, good in results if good)
    verdict = "PASS" if expected == len(results) else "FAIL"
    summary = f"compare selftest: {len(results)} cases, {expected} as expected {verdict}"
    print(summary)
    with open(Path(arguments.scratch) / "result.txt", "w") as out:
        out.write("\n".join(line for line, _ in results) + "\n" + summary + "\n")
    return 0 if expected == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

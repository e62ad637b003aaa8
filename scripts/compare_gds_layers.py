#!/usr/bin/env python3
"""Mask layers of two GDS files compared layer by layer on the top cell's flattened geometry."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter

import klayout.db as db

METAL = re.compile(r"^(M|V)\d+\b")


class CompareError(Exception):
    pass


# Layer names of the kit
def read_names(properties_path, technology_path):
    names = {}
    try:
        for entry in tree.parse(properties_path).getroot().iter("properties"):
            source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source", ""))
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label)
    except (OSError, tree.ParseError) as error:
        raise CompareError(f"layer properties {properties_path}: {error}") from error
    if not names:
        raise CompareError(f"layer properties {properties_path}: no layer names")

    # The LEF/DEF map of the technology names a few layers that the properties lack (235/0).
    if technology_path:
        try:
            mapping = tree.parse(technology_path).getroot().findtext(".//lefdef/layer-map", "")
        except (OSError, tree.ParseError) as error:
            raise CompareError(f"technology {technology_path}: {error}") from error
        for label, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", mapping):
            names.setdefault((int(layer), int(datatype)), label)
    return names


def family(name):
    return "metal" if name and METAL.match(name) else "base"


def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}") from error
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CompareError(f"{path}: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, name one with --top")
    return tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def placements(layout, top):
    """How often each cell occurs in the flattened top cell."""
    count = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index]:
            for instance in layout.cell(index).each_inst():
                count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_count(layout, count, index):
    """Shapes and texts of one layer in the flattened top cell, counted through the hierarchy."""
    shapes = texts = 0
    for cell_index, times in count.items():
        own = layout.cell(cell_index).shapes(index)
        if own.is_empty():
            continue
        written = sum(1 for _ in own.each(db.Shapes.STexts))
        shapes += times * (own.size() - written)
        texts += times * written
    return shapes, texts


# One layer of both files
def compare_layer(first, second, key, store):
    regions = []
    texts = []
    counts = []
    for layout, cell, keys, count in (first, second):
        index = keys.get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            counts.append((0, 0))
            continue
        shapes = cell.begin_shapes_rec(index)
        regions.append(db.Region(shapes, store) if store else db.Region(shapes))
        counts.append(flat_count(layout, count, index))
        if counts[-1][1]:
            texts.append(Counter((text.string, text.x, text.y)
                                 for text in db.Texts(cell.begin_shapes_rec(index)).each()))
        else:
            texts.append(Counter())
    difference = regions[0] ^ regions[1]
    if difference.is_deep():
        difference.flatten()
    difference.merge()
    moved_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return {
        "polygons": [shapes for shapes, _ in counts],
        "texts": [written for _, written in counts],
        "xor_polygons": difference.count(),
        "xor_area": difference.area() * first[0].dbu * first[0].dbu,
        "moved_texts": moved_texts,
        "same": difference.is_empty() and moved_texts == 0,
    }


# Faulty copy for the self-test
def write_moved(source, output, key, shift, top_name):
    """Move one shape of one placed cell: the instance is pointed at a copy of its cell."""
    layout = read_gds(source)
    top = top_cell(layout, source, top_name)
    index = layer_keys(layout).get(key)
    if index is None:
        raise CompareError(f"{source}: no layer {key[0]}/{key[1]}")
    for instance in top.each_inst():
        if instance.is_regular_array() or instance.cell.shapes(index).is_empty():
            continue
        original = instance.cell
        largest = max(original.shapes(index).each(), key=lambda shape: shape.bbox().area())
        number = list(original.shapes(index).each()).index(largest)
        copy = layout.create_cell(f"{original.name}_MOVED")
        copy.copy_shapes(original)
        copy.copy_instances(original)
        shape = list(copy.shapes(index).each())[number]
        shape.transform(db.Trans(0, round(shift / layout.dbu)))
        instance.cell_index = copy.cell_index()
        layout.update()
        layout.write(output)
        print(f"{output}: one shape of {key[0]}/{key[1]} in {original.name} at "
              f"{instance.trans} moved by {shift} um in y, in that instance alone")
        return
    raise CompareError(f"{source}: no cell placed in {top.name} holds {key[0]}/{key[1]}")


def parse_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text}: not LAYER/DATATYPE")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="the earlier GDS and the later one")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("EARLIER", "LATER"))
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties")
    parser.add_argument("--technology", help="the kit's KLayout technology, for names the properties lack")
    parser.add_argument("--base-fixed", action="store_true",
                        help="fail if a layer other than a metal or via differs")
    parser.add_argument("--flat", action="store_true",
                        help="flatten each layer before the XOR, not hierarchically")
    parser.add_argument("--write-moved", metavar="OUTPUT",
                        help="write a copy of the GDS with one shape of --move-layer moved, and stop")
    parser.add_argument("--move-layer", type=parse_key, default=(11, 0))
    parser.add_argument("--move-um", type=float, default=0.054)
    arguments = parser.parse_args()

    started = time.time()
    try:
        if arguments.write_moved:
            if len(arguments.gds) != 1:
                raise CompareError("--write-moved takes one GDS")
            write_moved(arguments.gds[0], arguments.write_moved, arguments.move_layer,
                        arguments.move_um, arguments.top)
            return 0
        if len(arguments.gds) != 2:
            raise CompareError("two GDS files are compared")
        if not arguments.layer_properties:
            raise CompareError("no --layer-properties to name the layers")
        names = read_names(arguments.layer_properties, arguments.technology)
        sides = []
        for path in arguments.gds:
            layout = read_gds(path)
            top = top_cell(layout, path, arguments.top)
            sides.append((layout, top, layer_keys(layout), placements(layout, top)))
        if abs(sides[0][0].dbu - sides[1][0].dbu) > 1e-12:
            raise CompareError(f"database units differ ({sides[0][0].dbu} and {sides[1][0].dbu} um)")
        if sides[0][1].name != sides[1][1].name:
            raise CompareError(f"top cells differ ({sides[0][1].name} and {sides[1][1].name})")
    except CompareError as error:
        print(f"compare_gds_layers: {error}", file=sys.stderr)
        return 2

    first, second = arguments.labels
    store = None if arguments.flat else db.DeepShapeStore()
    if store:
        store.threads = 4
    print(f"Top cell {sides[0][1].name}: {first} {arguments.gds[0]}, {second} {arguments.gds[1]}")
    print(f"{'layer':<8} {'name':<16} {'kind':<6} {'result':<10} {'xor_um2':>12} {'xor_polys':>9} "
          f"{'shapes_' + first:>12} {'shapes_' + second:>12} {'texts_' + first:>10} {'texts_' + second:>10} "
          f"{'texts_moved':>11} {'s':>4}")
    changed = []
    unchanged = []
    for key in sorted(set(sides[0][2]) | set(sides[1][2])):
        name = names.get(key, "")
        kind = family(name)
        layer_started = time.time()
        result = compare_layer(sides[0], sides[1], key, store)
        label = f"{key[0]}/{key[1]} {name or 'unnamed'}"
        (unchanged if result["same"] else changed).append((label, kind))
        print(f"{key[0]:>3}/{key[1]:<4} {name or 'unnamed':<16} {kind:<6} "
              f"{'identical' if result['same'] else 'differs':<10} {result['xor_area']:>12.6f} "
              f"{result['xor_polygons']:>9} {result['polygons'][0]:>12} {result['polygons'][1]:>12} "
              f"{result['texts'][0]:>10} {result['texts'][1]:>10} {result['moved_texts']:>11} "
              f"{time.time() - layer_started:>4.0f}")
        sys.stdout.flush()

    print()
    print("changed layers: " + (", ".join(label for label, _ in changed) or "none"))
    print("unchanged layers: " + (", ".join(label for label, _ in unchanged) or "none"))
    base = [label for label, kind in changed if kind == "base"]
    verdict = "FAIL" if arguments.base_fixed and base else "PASS" if arguments.base_fixed else "REPORT"
    print(f"mask layers {sides[0][1].name} {first} to {second}: {len(changed) + len(unchanged)} layers, "
          f"{len(changed)} changed ({len(changed) - len(base)} metal or via, {len(base)} base"
          + (f": {', '.join(base)}" if base else "") + f"), {'flat' if arguments.flat else 'hierarchical'} XOR, "
          f"{time.time() - started:.0f} s {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

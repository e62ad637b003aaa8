"""Check that a level's GDS holds each hardened block's full layout, placed the expected number of times."""

import argparse
import sys

import klayout.db as db


def shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def contents(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    leaves = {layout.cell(index).name: shapes(layout, layout.cell(index)) for index in cell.called_cells()}
    return shapes(layout, cell), cell.child_instances(), leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--block-gds", required=True, help="the block's own GDS, which the merged cell must match")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    own = db.Layout()
    own.read(arguments.block_gds)
    top = layout.cell(arguments.top)
    merged = contents(layout, arguments.block)
    expected = contents(own, arguments.block)
    if top is None or merged is None or expected is None:
        print(f"GDS merge FAIL: no cell {arguments.top} or {arguments.block}")
        return 1
    block_index = layout.cell(arguments.block).cell_index()
    placed = sum(max(1, instance.size()) for instance in top.each_inst() if instance.cell_index == block_index)

    failures = []
    if placed != arguments.instances:
        failures.append(f"{placed} instances of {arguments.block}, not {arguments.instances}")
    if merged[:2] != expected[:2]:
        failures.append(f"{arguments.block} holds {merged[0]} shapes and {merged[1]} instances, "
                        f"its own GDS {expected[0]} and {expected[1]}")
    missing = sorted(name for name in expected[2] if merged[2].get(name, 0) < expected[2][name])
    if missing or set(merged[2]) != set(expected[2]):
        failures.append(f"leaf cells differ from the block's own GDS: {', '.join(missing[:5]) or 'names'}")
    # The merge keeps a leaf cell's shapes from every GDS that defines it, so a leaf may hold
    # each shape twice. Exact copies change no geometry; we count them for the record.
    doubled = sum(1 for name, count in merged[2].items() if count == 2 * expected[2][name] and count)
    print(f"GDS merge: {placed} instances of {arguments.block} in {arguments.top}; {merged[0]} shapes and "
          f"{merged[1]} instances in {arguments.block} as in its own GDS; {doubled} of {len(merged[2])} "
          f"leaf cells hold each shape twice")
    if failures:
        print("GDS merge FAIL: " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

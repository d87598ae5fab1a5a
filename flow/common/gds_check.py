#!/usr/bin/env python3
"""Check that a top GDS places a partition's layout, and that the placed copy equals the partition's own GDS."""

import argparse
import sys

import klayout.db as db


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def empty_cells(layout, cell):
    names = set()
    for index in cell.each_child_cell():
        child = layout.cell(index)
        if child.is_empty():
            names.add(child.name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="GDS of the top level")
    parser.add_argument("partition", help="GDS of the partition")
    parser.add_argument("--cell", required=True, help="name of the partition's cell")
    parser.add_argument("--instances", type=int, required=True, help="placements of the partition in the top")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    own = db.Layout()
    own.read(args.partition)
    failures = []

    # PLACEMENTS IN THE TOP
    top_cell = top.top_cells()[0]
    placed = top.cell(args.cell)
    print(f"top GDS {args.top}: top cell {top_cell.name}, {top.cells()} cells, database unit {top.dbu} um")
    placements = []
    if placed is None:
        failures.append(f"the top GDS has no cell {args.cell}")
    else:
        for instance in top_cell.each_inst():
            if instance.cell_index == placed.cell_index():
                placements.extend(instance.cell_inst.each_trans() if instance.is_regular_array() else [instance.trans])
    for trans in placements:
        box = placed.bbox().transformed(trans)
        print(f"  {args.cell} at {trans}, box ({box.left * top.dbu:.3f}, {box.bottom * top.dbu:.3f}) "
              f"to ({box.right * top.dbu:.3f}, {box.top * top.dbu:.3f}) um")
    print(f"placements of {args.cell}: {len(placements)} (expected {args.instances})")
    if len(placements) != args.instances:
        failures.append(f"{len(placements)} placements of {args.cell}, expected {args.instances}")

    # CONTENT AGAINST THE PARTITION'S OWN GDS
    reference = own.cell(args.cell)
    if reference is None:
        failures.append(f"the partition GDS has no cell {args.cell}")
    if placed is not None and reference is not None:
        placed_shapes = shape_counts(top, placed)
        reference_shapes = shape_counts(own, reference)
        print(f"{args.cell} in the top: {sum(placed_shapes.values())} shapes on {len(placed_shapes)} layers, "
              f"{placed.child_instances()} cell placements, box {placed.dbbox()}")
        print(f"{args.cell} in its own GDS: {sum(reference_shapes.values())} shapes on {len(reference_shapes)} layers, "
              f"{reference.child_instances()} cell placements, box {reference.dbbox()}")
        if not placed_shapes and not placed.child_instances():
            failures.append(f"{args.cell} is empty in the top GDS")
        if placed_shapes != reference_shapes:
            differing = sorted(set(placed_shapes.items()) ^ set(reference_shapes.items()))
            failures.append(f"{args.cell} differs from its own GDS on layers {differing[:5]}")
        if placed.child_instances() != reference.child_instances() or placed.dbbox() != reference.dbbox():
            failures.append(f"{args.cell} differs from its own GDS in placements or outline")
        hollow = sorted(empty_cells(top, placed))
        if hollow:
            print(f"cells without shapes inside {args.cell}: {', '.join(hollow)}")
    hollow = sorted(empty_cells(top, top_cell) - {args.cell})
    if hollow:
        print(f"cells without shapes in {top_cell.name}: {', '.join(hollow)}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {len(placements)} placements of {args.cell}, each the partition's own layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())

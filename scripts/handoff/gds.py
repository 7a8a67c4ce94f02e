#!/usr/bin/env python3
import argparse
import shutil
import sys
from pathlib import Path

import klayout.db as db

SWAPPED = {"R90", "R270", "MXR90", "MYR90"}


def fail(reason):
    print(f"handoff gds: FAIL ({reason})")
    sys.exit(1)


def read_facts(path):
    facts = {"blocks": []}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            facts["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "block":
            instance, master, orient = words[1:4]
            facts["blocks"].append((instance, master, orient, tuple(float(value) for value in words[4:8])))
    if "die" not in facts:
        raise ValueError(f"{path}: no die")
    return facts


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    return layout


def subtree(cell):
    layout = cell.layout()
    return [cell] + [layout.cell(index) for index in cell.called_cells()]


def shape_count(cell):
    layout = cell.layout()
    return sum(member.shapes(layer).size() for member in subtree(cell) for layer in layout.layer_indexes())


def texts(cell, layer):
    return {(text.string, text.x, text.y) for text in
            (shape.text for shape in cell.shapes(layer).each(db.Shapes.STexts))}


def instances(cell):
    layout = cell.layout()
    return {(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.na, instance.nb,
             str(instance.a), str(instance.b)) for instance in cell.each_inst()}


def same_shapes(member, other, flat):
    """Same merged polygons and texts on every layer, of the cell alone or with all below it."""
    layout, other_layout = member.layout(), other.layout()
    for layer in layout.layer_indexes():
        other_layer = other_layout.find_layer(layout.get_info(layer))
        if flat:
            own = db.Region(member.begin_shapes_rec(layer))
            merged = db.Region() if other_layer is None else db.Region(other.begin_shapes_rec(other_layer))
        else:
            own = db.Region(member.shapes(layer))
            merged = db.Region() if other_layer is None else db.Region(other.shapes(other_layer))
            if texts(member, layer) != (set() if other_layer is None else texts(other, other_layer)):
                return False
        if not (own ^ merged).is_empty():
            return False
    return True


FLAT_LIMIT = 200000


def differences(top_cell, block_cell):
    """Cells under the block whose geometry the merged GDS does not hold. A
    cell that the merge drew through other subcells, as where two macros
    bring cells of one name, is compared flat, if it is small enough."""
    top_layout = top_cell.layout()
    found, redrawn = [], []
    for member in subtree(block_cell):
        other = top_layout.cell(member.name)
        if other is None:
            found.append(f"{member.name} absent")
        elif instances(member) == instances(other) and same_shapes(member, other, False):
            continue
        elif shape_count(member) <= FLAT_LIMIT and same_shapes(member, other, True):
            redrawn.append(member.name)
        else:
            found.append(member.name)
    return found, redrawn


def placements(top_cell, master, facts):
    """Instances of the master in the merged GDS against the database's."""
    expected = [block for block in facts["blocks"] if block[1] == master]
    if not expected:
        return [f"no instance of {master} in the database"]
    _, _, orient, (x0, y0, x1, y1) = expected[0]
    width, height = (y1 - y0, x1 - x0) if orient in SWAPPED else (x1 - x0, y1 - y0)
    layout = top_cell.layout()
    placed = []
    for instance in top_cell.each_inst():
        if layout.cell(instance.cell_index).name != master:
            continue
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        placed.append((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    wanted = sorted(tuple(round(value, 3) for value in block[3]) for block in expected)
    if sorted(placed) != wanted:
        return [f"{master}: {len(placed)} placed in the GDS, {len(wanted)} in the database, or not at its places"]
    return []


def check(layout, design, blocks, facts):
    top_cell = layout.cell(design)
    if top_cell is None:
        fail(f"no cell {design} in the GDS")
    problems, empty = [], []
    for master, block_layout in blocks.items():
        cell = layout.cell(master)
        block_cell = block_layout.cell(master)
        if block_cell is None:
            fail(f"no cell {master} in its own GDS")
        if cell is None or cell.is_ghost_cell() or shape_count(cell) == 0:
            empty.append(master)
            continue
        problems += placements(top_cell, master, facts)
        found, redrawn = differences(cell, block_cell)
        if found:
            problems.append(f"{master} differs from its GDS in {len(found)} cells, first {found[0]}")
        elif redrawn:
            print(f"handoff gds: {master}: {len(redrawn)} cells hold the same geometry through other subcells "
                  f"than in its own GDS ({', '.join(redrawn[:3])})")
    return problems, empty


def main():
    parser = argparse.ArgumentParser(
        description="merged GDS of a block, whose macros and hardened blocks hold the geometry of their own GDS")
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", required=True, help="the block's final GDS")
    parser.add_argument("--facts", required=True, help="the block's database figures")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=GDS",
                        help="a macro or hardened block with its own GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        facts = read_facts(args.facts)
        layout = read_layout(args.gds)
        blocks = {}
        for entry in args.block:
            master, path = entry.split("=", 1)
            blocks[master] = read_layout(path)
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"input unread: {error}")

    masters = {block[1] for block in facts["blocks"]}
    unlisted = sorted(masters - set(blocks))
    if unlisted:
        fail(f"no GDS given for {', '.join(unlisted)}")

    problems, empty = check(layout, args.design, blocks, facts)
    merged = False
    if empty and not problems:
        # The final GDS holds only references to these cells, so their own
        # GDS is read in over them.
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        for master in empty:
            print(f"handoff gds: {master} is empty in {args.gds}, merged from its own GDS")
            layout.read(dict(entry.split("=", 1) for entry in args.block)[master], options)
        problems, empty = check(layout, args.design, blocks, facts)
        merged = True
    if empty:
        problems.append(f"no geometry in {', '.join(empty)}")
    if problems:
        fail("; ".join(problems))

    top_cell = layout.cell(args.design)
    for master in sorted(blocks):
        count = sum(1 for instance in top_cell.each_inst() if layout.cell(instance.cell_index).name == master)
        print(f"handoff gds: {master} x{count}, {shape_count(layout.cell(master))} shapes, "
              f"the same as its own GDS and at the database's places")
    if merged:
        layout.write(args.out)
    else:
        shutil.copyfile(args.gds, args.out)
    print(f"handoff gds: PASS ({'merged' if merged else 'copied'} to {args.out})")


if __name__ == "__main__":
    main()

import argparse
import json
import sys

import klayout.db as kdb


def read_shapes(path):
    shapes = {}
    with open(path) as handle:
        head = handle.readline().split()
        if len(head) != 2 or head[0] != "units":
            raise ValueError(f"{path} does not start with its database units")
        units = int(head[1])
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            shapes.setdefault(fields[0], []).append([int(value) for value in fields[1:]])
    return units, shapes


def main():
    parser = argparse.ArgumentParser(description="a copy of a GDS with fill shapes added to its cells")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rules", required=True, help="the fill rules, for each layer's GDS numbers")
    parser.add_argument("--fill", action="append", required=True, metavar="CELL=FILE",
                        help="fill shapes of a database, in its units, for a cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)["layers"]

    layout = kdb.Layout()
    layout.read(args.gds)
    for item in args.fill:
        cell_name, path = item.split("=", 1)
        cell = layout.cell(cell_name)
        if cell is None:
            sys.exit(f"fill-gds: no cell {cell_name} in {args.gds}")
        units, shapes = read_shapes(path)
        scale = 1.0 / (units * layout.dbu)
        for layer_name, boxes in shapes.items():
            rule = rules.get(layer_name)
            if rule is None:
                sys.exit(f"fill-gds: no fill rule for {layer_name}")
            layer = layout.layer(rule["layer"], rule["non-opc"]["datatype"])
            for box in boxes:
                cell.shapes(layer).insert(kdb.Box(*(round(value * scale) for value in box)))
            print(f"{cell_name}: {len(boxes)} shapes on {layer_name} ({rule['layer']}/{rule['non-opc']['datatype']})")
    layout.write(args.out)


if __name__ == "__main__":
    main()

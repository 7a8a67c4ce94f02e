import argparse

import klayout.db as kdb

# A block of four 400 um columns, 1600 x 800 um, so that the kit's 800 um
# windows step over it three times. Each layer fills a share of every column
# with full-height bars, side by side where a layer has several datatypes.
#
# Three values fall outside the kit's limits and nothing else does. Metal3
# is sparse in the west, so its west window alone holds 20% against the
# kit's 25%, while its global figure is 37.5%. Activ reaches 67.5% in the
# east window against the kit's 65%, but only with its mask shapes in the
# third column and its filler in the fourth, and 53.75% globally. GatPoly is
# 12% globally against the kit's 15%, of which 5% is filler.
COLUMN = 400.0
HEIGHT = 800.0
LAYERS = {
    "Activ": {(1, 0): (0.4, 0.4, 0.3, 0.45), (1, 20): (0, 0, 0.1, 0), (1, 22): (0, 0, 0, 0.5)},
    "GatPoly": {(5, 0): (0.07, 0.07, 0.07, 0.07), (5, 22): (0.05, 0.05, 0.05, 0.05)},
    "Metal1": {(8, 0): (0.5, 0.5, 0.5, 0.5)},
    "Metal2": {(10, 0): (0.5, 0.5, 0.5, 0.5)},
    "Metal3": {(30, 0): (0.1, 0.3, 0.5, 0.6)},
    "Metal4": {(50, 0): (0.5, 0.5, 0.5, 0.5)},
    "Metal5": {(67, 0): (0.5, 0.5, 0.5, 0.5)},
    "TopMetal1": {(126, 0): (0.5, 0.5, 0.5, 0.5)},
    "TopMetal2": {(134, 0): (0.5, 0.5, 0.5, 0.5)},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--without", choices=sorted(LAYERS), help="leave this layer out, every datatype of it")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_bad")
    for name, datatypes in LAYERS.items():
        if name == args.without:
            continue
        last = len(next(iter(datatypes.values()))) - 1
        for column in range(last + 1):
            bars = [(layout.layer(*layer), shares[column] * COLUMN) for layer, shares in datatypes.items()
                    if shares[column] > 0]

            # the last column's bars sit on the east edge, so the layout's extent is the block
            left = column * COLUMN
            if column == last:
                left += COLUMN - sum(width for _, width in bars)
            for index, width in bars:
                top.shapes(index).insert(kdb.DBox(left, 0, left + width, HEIGHT))
                left += width

    layout.write(args.out)


if __name__ == "__main__":
    main()

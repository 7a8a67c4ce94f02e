import argparse

import klayout.db as kdb

# A block of four 400 um columns, 1600 x 800 um, so that the kit's 800 um
# windows step over it three times. Each layer fills a share of every column
# with one full-height bar. Metal3 is sparse in the west, so its west window
# alone holds 20% against the kit's 25%, while its global figure (37.5%) and
# every other value stay within the kit's limits.
COLUMN = 400.0
HEIGHT = 800.0
SHARES = {
    "Metal1": ((8, 0), (0.5, 0.5, 0.5, 0.5)),
    "Metal2": ((10, 0), (0.5, 0.5, 0.5, 0.5)),
    "Metal3": ((30, 0), (0.1, 0.3, 0.5, 0.6)),
    "Metal4": ((50, 0), (0.5, 0.5, 0.5, 0.5)),
    "Metal5": ((67, 0), (0.5, 0.5, 0.5, 0.5)),
    "TopMetal1": ((126, 0), (0.5, 0.5, 0.5, 0.5)),
    "TopMetal2": ((134, 0), (0.5, 0.5, 0.5, 0.5)),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--without", choices=sorted(SHARES), help="leave this layer out")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("density_bad")
    for name, (layer, shares) in SHARES.items():
        if name == args.without:
            continue
        index = layout.layer(*layer)
        last = len(shares) - 1
        for column, share in enumerate(shares):
            width = share * COLUMN

            # the last bar sits on the east edge, so the layout's extent is the block
            left = column * COLUMN + (COLUMN - width if column == last else 0)
            top.shapes(index).insert(kdb.DBox(left, 0, left + width, HEIGHT))

    layout.write(args.out)


if __name__ == "__main__":
    main()

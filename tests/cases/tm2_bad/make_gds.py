import argparse

import klayout.db as kdb

# Hand-written case for the TopMetal2 spacing check. Only the first pair
# breaks the rule, and each other pair misses exactly one of its conditions.
# Lines are given in um as (x, y, length, width), running along x.
PAIRS = {
    "bad": [(0, 0, 60, 6), (0, 10, 60, 6)],
    "far": [(100, 0, 60, 6), (100, 12, 60, 6)],
    "short": [(200, 0, 40, 6), (200, 10, 40, 6)],
    "narrow": [(300, 0, 100, 4), (300, 8, 100, 4)],
}

TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_bad")
    layer = layout.layer(*TOPMETAL2)
    for lines in PAIRS.values():
        for x, y, length, width in lines:
            top.shapes(layer).insert(kdb.DBox(x, y, x + length, y + width))

    # wide for 30 um only, then narrow beside a long narrow line
    top.shapes(layer).insert(kdb.DBox(500, 0, 530, 6))
    top.shapes(layer).insert(kdb.DBox(530, 3, 600, 6))
    top.shapes(layer).insert(kdb.DBox(500, 10, 600, 13))

    layout.write(args.out)


if __name__ == "__main__":
    main()

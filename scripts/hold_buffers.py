#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Hold repair names every buffer and delay cell that it inserts hold<N>.
# Cell area is the standard cells' placed area without fill, and without
# macros and hardened partitions, which have no size in the cell LEF.


def cell_sizes(lef_files):
    sizes = {}
    spacers = set()
    macro = None
    for lef in lef_files:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and words[1:3] == ["CORE", "SPACER"]:
                spacers.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return {name: area for name, area in sizes.items() if name not in spacers}


def components(def_file):
    inside = False
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    yield words[1], words[2]


def main():
    parser = argparse.ArgumentParser(description="hold repair buffers as a share of cell area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    if not sizes:
        sys.exit("hold buffers: no cell sizes in the LEF files")
    pattern = re.compile(re.escape(args.prefix) + r"\d+$")

    cells = 0
    cell_area = 0.0
    buffers = 0
    buffer_area = 0.0
    for name, master in components(args.def_file):
        area = sizes.get(master)
        if area is None:
            continue
        cells += 1
        cell_area += area
        if pattern.match(name):
            buffers += 1
            buffer_area += area
    if cells == 0:
        sys.exit(f"hold buffers: no standard cell in {args.def_file}")

    share = 100.0 * buffer_area / cell_area
    print(f"cells {cells}, cell area {cell_area:.0f} um2")
    print(f"hold buffers {buffers}, area {buffer_area:.0f} um2, {share:.2f}% of cell area (limit {args.limit:.2f}%)")
    if share > args.limit:
        print("FAIL hold buffers over the limit")
        return 1
    print("PASS hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Hold padding is counted by what a cell does, not by its name. A cell
# counts at its full area if a hold repair inserted it, if it is a delay
# cell that no other step explains, or if it is a buffer that neither
# synthesis nor a known step of the flow explains. A delay cell where a
# buffer would stand anyway (at a port, in the front-end band, or where
# another repair or the clock tree put a buffer) counts at its area beyond
# the smallest buffer.
#
# The flow's repairs name what they insert: hold repair hold<N>, setup and
# design repair rebuffer, split, clone, fanout, max_cap, max_length,
# load_slew and wire, the clock tree clkbuf and clkload, and port buffering
# input and output. An ECO keeps these names behind its own prefix. A name
# that none of these explains belongs to no known step and is counted.
#
# Spare cells (spare_*) whose outputs reach no other cell pad no path: they
# are left out of the count and of the cell area, so adding spares cannot
# lower the share. A spare that a change has wired into a path counts by its
# function like any other cell.

SMALLEST_BUFFER = "sg13g2_buf_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
DELAY = re.compile(r"sg13g2_dlygate\w*$")
SYNTHESIS = re.compile(r"_\d+_$")
HOLD_REPAIR = re.compile(r"hold\d+$")
OTHER_STEPS = [
    ("setup or design repair", re.compile(r"(rebuffer|split|clone|fanout|max_cap|max_length|load_slew|wire)\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload)_\S+$|htree_\S+$")),
    ("port buffer", re.compile(r"(input|output)\d+$")),
    ("scan port buffer", re.compile(r"scan_(in|out)\d*_buffer\d*$")),
    ("front-end band", re.compile(r"fe_buffer_\d+$")),
]
ECO_PREFIX = re.compile(r"^eco\d*_")
SPARE = re.compile(r"spare_\S+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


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


def read_def(def_file):
    """components, the instances that share a net with a port, and the spare
    cells whose outputs reach another cell or a port"""
    components = []
    at_port = set()
    wired_spares = set()
    in_wiring = False
    section = None
    net_items = []
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    components.append((words[1].replace("\\", ""), words[2]))
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net_items = []
                    in_wiring = False
                # connections stand before the net's first '+', wiring after it
                if not in_wiring:
                    head, plus, _ = line.partition("+")
                    net_items.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    in_wiring = bool(plus)
                if stripped.endswith(";"):
                    if any(inst == "PIN" for inst, _ in net_items):
                        at_port.update(inst.replace("\\", "") for inst, _ in net_items if inst != "PIN")
                    drivers = [inst for inst, pin in net_items if SPARE.fullmatch(inst) and pin in OUTPUT_PINS]
                    if drivers and any(inst == "PIN" or not SPARE.fullmatch(inst) for inst, _ in net_items):
                        wired_spares.update(drivers)
                    net_items = []
    return components, at_port, wired_spares


def classify(name, master, at_port):
    """(kind, how it counts as hold padding) of a buffer or delay cell"""
    if SYNTHESIS.match(name) or "$" in name or "." in name or "/" in name:
        kind = "synthesis"
    else:
        base = ECO_PREFIX.sub("", name)
        kind = "unexplained buffer"
        if HOLD_REPAIR.fullmatch(base):
            return "hold repair", "full"
        for step, pattern in OTHER_STEPS:
            if pattern.fullmatch(base):
                kind = step
    if DELAY.fullmatch(master):
        if kind not in ("synthesis", "unexplained buffer") or name in at_port:
            role = kind if kind not in ("synthesis", "unexplained buffer") else "port buffer"
            return f"delay cell as {role}", "beyond"
        return "delay cell", "full"
    if kind == "unexplained buffer":
        return kind, "full"
    return kind, None


def measure(level, def_file, sizes):
    components, at_port, wired_spares = read_def(def_file)
    smallest = sizes[SMALLEST_BUFFER]
    cell_area = 0.0
    cells = 0
    kinds = {}
    listed = []
    spares = [0, 0.0]
    for name, master in components:
        area = sizes.get(master)
        if area is None:
            continue
        if SPARE.fullmatch(name) and name not in wired_spares:
            spares[0] += 1
            spares[1] += area
            continue
        cells += 1
        cell_area += area
        if not BUFFER.fullmatch(master):
            continue
        kind, counted = classify(name, master, at_port)
        padding = {"full": area, "beyond": area - smallest, None: 0.0}[counted]
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += padding
        if kind in ("delay cell", "unexplained buffer"):
            listed.append(f"{level} {kind}: {name} {master}")
    if cells == 0:
        raise SystemExit(f"hold padding: no standard cell in {def_file}")
    return cells, cell_area, kinds, listed, spares


def main():
    parser = argparse.ArgumentParser(description="hold padding as a share of cell area, by level and over the block")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=DEF[:COUNT], COUNT instances of the level in the block")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF")
    parser.add_argument("--limit", type=float, default=2.0, help="largest share in percent")
    parser.add_argument("--report", help="table of every counted kind and the listed cells")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    if SMALLEST_BUFFER not in sizes:
        sys.exit(f"hold padding: no {SMALLEST_BUFFER} in the LEF files")

    lines = []
    failed = []
    block_area = 0.0
    block_padding = 0.0
    for item in args.level:
        match = re.fullmatch(r"([^=]+)=([^:]+)(?::(\d+))?", item)
        if not match:
            sys.exit(f"hold padding: cannot read --level {item}")
        level, def_file, count = match.group(1), match.group(2), int(match.group(3) or 1)
        if not Path(def_file).is_file():
            print(f"FAIL hold padding: no layout {def_file}")
            return 1
        cells, cell_area, kinds, listed, spares = measure(level, def_file, sizes)
        padding = sum(area for _, area in kinds.values())
        share = 100.0 * padding / cell_area
        block_area += count * cell_area
        block_padding += count * padding
        lines.append(f"{level}: cells {cells}, cell area {cell_area:.0f} um2, in the block {count}x")
        lines.append(f"  spare cells, left out      {spares[0]:6d} cells, {spares[1]:9.1f} um2")
        for kind in sorted(kinds):
            number, area = kinds[kind]
            lines.append(f"  {kind:24} {number:6d} cells, {area:9.1f} um2 counted")
        lines.append(f"  hold padding {padding:.1f} um2, {share:.2f}% of cell area (limit {args.limit:.2f}%)")
        lines.extend("  " + entry for entry in listed[:50])
        if len(listed) > 50:
            lines.append(f"  and {len(listed) - 50} more")
        if share > args.limit:
            failed.append(f"{level} {share:.2f}%")
    block_share = 100.0 * block_padding / block_area
    lines.append(f"block: cell area {block_area:.0f} um2, hold padding {block_padding:.1f} um2, "
                 f"{block_share:.2f}% (limit {args.limit:.2f}%)")
    if block_share > args.limit:
        failed.append(f"block {block_share:.2f}%")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    if failed:
        print(f"FAIL hold padding over the limit: {', '.join(failed)}")
        return 1
    print("PASS hold padding")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Placed cell area by unit and routed wire use by layer in the bands of a
partition's latency-buffer stack, read from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}
VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_column\[\d+\]\.u_lane|g_column\[\d+\]\.[A-Za-z0-9_]+|u_[A-Za-z0-9_]+)", name)
    if match:
        return match.group(1)
    if name.startswith(("clkbuf", "clkload", "cts")):
        return "clock tree"
    if name.startswith(("hold", "rebuffer", "split", "wire", "max_", "input", "output")):
        return "repair and ports"
    if name.startswith(("FILLER", "fill", "TAP", "PHY", "ANTENNA")):
        return None
    return "other"


def read_def(path, sizes):
    scale = 1000.0
    die = None
    cells = []
    segments = []
    section = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) / scale for w in words if re.match(r"^-?\d+$", w)]
                die = numbers
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or master not in sizes:
                    continue
                width, height = sizes[master]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((words[1], master, float(match.group(2)) / scale,
                              float(match.group(3)) / scale, width, height))
            elif section == "NETS":
                match = re.search(r"(ROUTED|NEW) (\S+)", line)
                if match:
                    layer = match.group(2)
                    last = None
                if layer is None:
                    continue
                for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", line):
                    x = last[0] if point.group(1) == "*" else float(point.group(1)) / scale
                    y = last[1] if point.group(2) == "*" else float(point.group(2)) / scale
                    if last is not None:
                        segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                if line.rstrip().endswith(";"):
                    layer = None
                    last = None
    return die, cells, segments


def clip(value, low, high):
    return max(low, min(high, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", required=True, help="master of the stacked macros")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells, segments = read_def(args.def_file, sizes)
    if die is None or not cells:
        print("stack-demand: FAIL (no die or no placed cells)")
        return 1
    die_width, die_height = die[2], die[3]

    macros = sorted((c for c in cells if c[1] == args.macro), key=lambda c: c[3])
    if not macros:
        print("stack-demand: FAIL (no macro %s)" % args.macro)
        return 1
    west = min(m[2] for m in macros)
    east = max(m[2] + m[4] for m in macros)

    edges = [0.0]
    for macro in macros:
        edges += [macro[3], macro[3] + macro[5]]
    edges.append(die_height)
    bands = []
    for index in range(len(edges) - 1):
        low, high = edges[index], edges[index + 1]
        if high - low < 0.01:
            continue
        covered = any(abs(m[3] - low) < 0.01 and abs(m[3] + m[5] - high) < 0.01 for m in macros)
        name = "macro %d" % (index // 2 - 1 + 1) if covered else "band %.1f-%.1f" % (low, high)
        bands.append((name, low, high, covered))
    sections = [("west", 0.0, west), ("centre", west, east), ("east", east, die_width)]

    area = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for name, master, x, y, width, height in cells:
        if master == args.macro:
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        cx, cy = x + width / 2, y + height / 2
        for band in bands:
            if band[1] <= cy < band[2]:
                for section in sections:
                    if section[1] <= cx < section[2]:
                        area[(band[0], section[0])] += width * height
                        units[(band[0], section[0])][unit] += width * height

    wires = defaultdict(float)
    for layer, x0, y0, x1, y1 in segments:
        if layer not in HORIZONTAL and layer not in VERTICAL:
            continue
        for band in bands:
            for section in sections:
                xa, xb = sorted((x0, x1))
                ya, yb = sorted((y0, y1))
                xa, xb = clip(xa, section[1], section[2]), clip(xb, section[1], section[2])
                ya, yb = clip(ya, band[1], band[2]), clip(yb, band[1], band[2])
                if (xb > xa or yb > ya) and xa <= xb and ya <= yb:
                    inside_x = section[1] <= x0 <= section[2] or section[1] <= x1 <= section[2] or xb > xa
                    inside_y = band[1] <= y0 <= band[2] or band[1] <= y1 <= band[2] or yb > ya
                    if inside_x and inside_y:
                        wires[(band[0], section[0], layer)] += (xb - xa) + (yb - ya)

    print("die %.2f x %.2f um, stack x %.2f to %.2f um" % (die_width, die_height, west, east))
    header = "%-22s %-7s %9s %9s %6s" % ("band", "section", "area um2", "cells um2", "util")
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        header += " %7s" % layer
    print(header)
    for band in bands:
        for section in sections:
            width = section[2] - section[1]
            height = band[2] - band[1]
            region = width * height
            if band[3] and section[0] == "centre":
                continue
            line = "%-22s %-7s %9.0f %9.0f %5.1f%%" % (
                band[0], section[0], region, area[(band[0], section[0])],
                100.0 * area[(band[0], section[0])] / region if region else 0.0)
            for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
                pitch = HORIZONTAL.get(layer) or VERTICAL.get(layer)
                capacity = region / pitch
                line += " %6.1f%%" % (100.0 * wires[(band[0], section[0], layer)] / capacity)
            print(line)
    print()
    print("placed cell area by unit (um2)")
    totals = defaultdict(float)
    for key, by_unit in units.items():
        for unit, value in by_unit.items():
            totals[unit] += value
    for unit in sorted(totals):
        where = ", ".join("%s/%s %.0f" % (k[0], k[1], v[unit]) for k, v in sorted(units.items())
                          if v.get(unit, 0) > 0.05 * totals[unit])
        print("%-28s %9.0f  (%s)" % (unit, totals[unit], where))
    return 0


if __name__ == "__main__":
    sys.exit(main())

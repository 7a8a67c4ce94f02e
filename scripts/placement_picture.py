#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Synthesis flattens the design, so only registers and a few wrappers keep
# their hierarchical names. Every other standard cell takes the unit that
# most of its neighbours on signal nets have, in rounds outward from the
# named cells, and is drawn in a paler shade of that unit's colour.

PALETTE = [
    "#0067a5", "#f38400", "#008856", "#875692", "#e68fac", "#c2b280",
    "#8db600", "#882d17", "#3cb4c8", "#d62aa6", "#604e97", "#dcd300",
    "#a1caf1", "#2b3d26", "#f99379", "#654522", "#7f7fff", "#b3446c",
]
CLOCK_COLOUR = "#202020"
HTREE_COLOUR = "#ff1a1a"
UNASSIGNED_COLOUR = "#a8a8a8"
ROW_COLOUR = "#eeeeee"
BLOCK_COLOUR = "#dedede"
PIN_COLOUR = "#1a1a80"
PORT_BUFFER_COLOUR = "#006d6d"
TIE_COLOUR = "#d9b3ff"
REGION_COLOUR = "#fff0a8"
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
SEPARATOR = re.compile(r"(?<!\\)[./]")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
FONT = "DejaVu-Sans"
BOLD = "DejaVu-Sans-Bold"


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        macro = site = None
        properties = False
        with open(path) as lines:
            for line in lines:
                words = line.replace(";", " ").split()
                if not words or properties:
                    properties = properties and words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0)}
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "END" and words[1:] in ([macro], [site]):
                    macro = site = None
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        masters[macro]["size"] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:])
    return masters, sites


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return []
    end = text.find("\nEND %s" % name, start.end())
    return [s.strip() for s in text[start.end():end].split(";") if s.strip().startswith("-")]


ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path, masters, sites):
    with open(path) as f:
        text = f.read()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    dbu = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die_points = re.findall(POINT, re.search(r"^DIEAREA([^;]*);", text, re.M).group(1))
    xs = [int(x) / dbu for x, _ in die_points]
    ys = [int(y) / dbu for _, y in die_points]
    die = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        width, height = sites.get(site, (0.0, 0.0))
        x, y = int(x) / dbu, int(y) / dbu
        rows.append((x, y, x + (int(across) - 1) * int(step_x) / dbu + width,
                     y + (int(up) - 1) * int(step_y) / dbu + height))

    cells = []
    place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)")
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        found = place.search(statement)
        if not found:
            continue
        width, height = masters.get(words[2], {"size": (0.0, 0.0)})["size"]
        if found.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found.group(1)) / dbu, int(found.group(2)) / dbu
        cells.append({"name": words[1], "master": words[2], "box": (x, y, x + width, y + height)})

    pins = []
    shape = re.compile(r"\+\s*LAYER\s+\S+(?:\s+[A-Z]+\s+\d+)?\s+" + POINT + r"\s*" + POINT
                       + r"|\+\s*(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)")
    for statement in section(text, "PINS"):
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pending = []
        for found in shape.finditer(statement):
            if found.group(1) is not None:
                pending.append([int(v) for v in found.groups()[:4]])
                continue
            x, y, orient = int(found.group(5)), int(found.group(6)), found.group(7)
            for x0, y0, x1, y1 in pending:
                ax, ay = ORIENTS[orient](x0, y0)
                bx, by = ORIENTS[orient](x1, y1)
                pins.append(((x + min(ax, bx)) / dbu, (y + min(ay, by)) / dbu,
                             (x + max(ax, bx)) / dbu, (y + max(ay, by)) / dbu))
            pending = []

    nets = []
    for statement in section(text, "NETS"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        nets.append((use.group(1) if use else "SIGNAL",
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])))
    return {"design": design, "die": die, "rows": rows, "cells": cells, "pins": pins, "nets": nets}


def unit_of(name, splits):
    parts = SEPARATOR.split(name)
    if len(parts) < 2:
        return None
    path = [part.replace("\\", "") for part in parts[:-1]]
    unit, depth = path[0], 1
    while depth < len(path) and any(split.fullmatch(unit) for split in splits):
        unit += "." + path[depth]
        depth += 1
    return unit


def classify(layout, masters, args):
    splits = [re.compile(split) for split in args.split]
    clock = re.compile(args.clock_tree)
    htree = re.compile(args.htree)
    own = layout["design"] + " (own)"
    for cell in layout["cells"]:
        kind = masters[cell["master"]]["class"]
        name = cell["name"]
        cell["unit"], cell["inferred"] = None, False
        if kind.startswith("BLOCK"):
            cell["kind"] = "block"
        elif kind.startswith(PHYSICAL_CLASSES) or not kind.startswith("CORE"):
            cell["kind"] = "physical"
        elif htree.search(name):
            cell["kind"] = "htree"
        elif clock.search(name):
            cell["kind"] = "clock"
        else:
            cell["kind"] = "logic"
            cell["unit"] = unit_of(name, splits)
            if cell["unit"] is None and "$" in name:
                cell["unit"] = own

    index = {cell["name"]: number for number, cell in enumerate(layout["cells"]) if cell["kind"] == "logic"}
    members, cell_nets, at_ports = [], defaultdict(list), set()
    for use, connections in layout["nets"]:
        if any(inst == "PIN" for inst, _ in connections):
            at_ports.update(index[inst] for inst, _ in connections if inst in index)
        if use != "SIGNAL" or len(connections) > args.max_net_pins:
            continue
        linked = sorted({index[inst] for inst, _ in connections if inst in index})
        if len(linked) < 2:
            continue
        for number in linked:
            cell_nets[number].append(len(members))
        members.append(linked)

    cells = layout["cells"]
    frontier = [number for number in index.values() if cells[number]["unit"]]
    while frontier:
        candidates = {other for number in frontier for net in cell_nets[number]
                      for other in members[net] if cells[other]["unit"] is None}
        found = {}
        for number in candidates:
            votes = Counter(cells[other]["unit"] for net in cell_nets[number] for other in members[net]
                            if other != number and cells[other]["unit"])
            found[number] = min(votes, key=lambda unit: (-votes[unit], unit))
        for number, unit in found.items():
            cells[number]["unit"], cells[number]["inferred"] = unit, True
        frontier = list(found)

    # cells still without a unit: tie cells, and buffers at ports such as
    # those between a front-end port and its partition pin
    tie = re.compile(args.tie)
    for number in index.values():
        if cells[number]["unit"] is None and tie.search(cells[number]["master"]):
            cells[number]["kind"] = "tie"
        elif cells[number]["unit"] is None and number in at_ports:
            cells[number]["kind"] = "port"


def tint(colour, share):
    values = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#%02x%02x%02x" % tuple(round(v + (255 - v) * share) for v in values)


def shade(colour, share):
    values = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#%02x%02x%02x" % tuple(round(v * (1 - share)) for v in values)


def colour_value(colour):
    return int(colour[1:], 16)


def unit_colours(cells):
    counts = Counter(cell["unit"] for cell in cells if cell["unit"])
    units = sorted(counts, key=lambda unit: (-counts[unit], unit))
    if len(units) > len(PALETTE):
        sys.exit("placement picture: %d units, more than the %d colours" % (len(units), len(PALETTE)))
    return {unit: PALETTE[number] for number, unit in enumerate(units)}


class Canvas:
    def __init__(self, layout, colours, outline_cells, region=None):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.outline_cells = outline_cells
        self.layer_of = {}
        self.view = None
        self.add_layer("region", REGION_COLOUR, REGION_COLOUR, 0)
        self.add_layer("rows", ROW_COLOUR, ROW_COLOUR, 0)
        for unit, colour in colours.items():
            self.add_layer((unit, True), tint(colour, 0.5), tint(colour, 0.3), 0)
            self.add_layer((unit, False), colour, shade(colour, 0.35), 0)
        self.add_layer("unassigned", UNASSIGNED_COLOUR, shade(UNASSIGNED_COLOUR, 0.35), 0)
        self.add_layer("port", PORT_BUFFER_COLOUR, shade(PORT_BUFFER_COLOUR, 0.5), 0)
        self.add_layer("tie", TIE_COLOUR, shade(TIE_COLOUR, 0.4), 0)
        self.add_layer("clock", CLOCK_COLOUR, CLOCK_COLOUR, 0)
        self.add_layer("block", BLOCK_COLOUR, "#000000", 0, 2)
        self.add_layer("pins", PIN_COLOUR, PIN_COLOUR, 0)
        self.add_layer("htree", HTREE_COLOUR, "#000000", 0, 2)
        self.add_layer("die", "#000000", "#000000", 1)

        # abutting rows leave hairlines between them unless merged
        rows = db.Region()
        for x0, y0, x1, y1 in layout["rows"]:
            rows.insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
        self.top.shapes(self.layer_of["rows"]).insert(rows.merged())
        if region:
            self.insert("region", region)
        self.insert("die", layout["die"])
        for cell in layout["cells"]:
            if cell["kind"] == "logic":
                self.insert((cell["unit"], cell["inferred"]) if cell["unit"] else "unassigned", cell["box"])
            elif cell["kind"] in ("clock", "block", "htree", "port", "tie"):
                self.insert(cell["kind"], cell["box"])

    def add_layer(self, key, fill, frame, dither, width=1):
        self.layer_of[key] = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((self.layer_of[key], fill, frame if self.outline_cells or key in ("block", "htree", "die")
                            else fill, dither, width))

    def insert(self, key, box, grow=(0.0, 0.0)):
        x0, y0, x1, y1 = box
        self.top.shapes(self.layer_of[key]).insert(
            db.DBox(x0 - grow[0], y0 - grow[1], x1 + grow[0], y1 + grow[1]))

    def save(self, path, area, width, height):
        # the view takes the layout over, so one view serves every picture
        if self.view is None:
            self.view = lay.LayoutView()
            self.view.set_config("background-color", "#ffffff")
            self.view.set_config("grid-visible", "false")
            self.view.show_layout(self.layout, False)
            self.view.clear_layers()
            for layer, fill, frame, dither, line in self.styles:
                node = lay.LayerPropertiesNode()
                node.source_cellview = 0
                node.source_layer_index = layer
                node.fill_color = colour_value(fill)
                node.frame_color = colour_value(frame)
                node.dither_pattern = dither
                node.width = line
                self.view.insert_layer(self.view.end_layers(), node)
            self.view.max_hier()
        self.view.save_image_with_options(path, width, height, 0, 1, 0, db.DBox(*area), False)


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


class Drawing:
    def __init__(self):
        self.commands = []

    def text(self, x, y, text, size=14, font=FONT, anchor="start", colour="#000000", under=None):
        self.commands += ["push graphic-context", "font %s" % quote(font), "font-size %d" % size,
                          "fill %s" % quote(colour), "stroke none", "text-anchor %s" % anchor]
        if under:
            self.commands.append("text-undercolor %s" % quote(under))
        self.commands += ["text %.1f,%.1f %s" % (x, y, quote(text)), "pop graphic-context"]

    def box(self, x0, y0, x1, y1, fill="none", stroke="none", width=1):
        self.commands += ["push graphic-context", "fill %s" % quote(fill), "stroke %s" % quote(stroke),
                          "stroke-width %g" % width, "rectangle %.1f,%.1f %.1f,%.1f" % (x0, y0, x1, y1),
                          "pop graphic-context"]

    def circle(self, x, y, radius, stroke, width=2):
        self.commands += ["push graphic-context", "fill none", "stroke %s" % quote(stroke),
                          "stroke-width %g" % width, "circle %.1f,%.1f %.1f,%.1f" % (x, y, x + radius, y),
                          "pop graphic-context"]

    def image(self, x, y, width, height, path):
        self.commands.append("image over %d,%d %d,%d %s" % (x, y, width, height, quote(path)))

    def write(self, width, height, path, convert):
        # ImageMagick's policy here refuses MVG files, so the drawing goes on
        # the command line in pieces below the kernel's limit for one argument
        pieces, piece = [], []
        for command in self.commands:
            piece.append(command)
            if sum(len(c) + 1 for c in piece) > 60000:
                pieces.append("\n".join(piece))
                piece = []
        pieces.append("\n".join(piece))
        command = [convert, "-size", "%dx%d" % (width, height), "xc:white"]
        for piece in pieces:
            command += ["-draw", piece]
        subprocess.run(command + [path], check=True)


class Panel:
    def __init__(self, area, left, top, width):
        self.area = area
        self.left, self.top = left, top
        self.width = width
        self.scale = (area[2] - area[0]) / width
        self.height = round((area[3] - area[1]) / self.scale)

    def point(self, x, y):
        return (self.left + (x - self.area[0]) / self.scale, self.top + (self.area[3] - y) / self.scale)

    def clip(self, box):
        x0, y0 = max(box[0], self.area[0]), max(box[1], self.area[1])
        x1, y1 = min(box[2], self.area[2]), min(box[3], self.area[3])
        return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def legend(drawing, entries, top, width):
    column = 390
    per_row = max(1, (width - 20) // column)
    for number, (colour, pale, label) in enumerate(entries):
        x = 12 + (number % per_row) * column
        y = top + (number // per_row) * 22
        drawing.box(x, y, x + 14, y + 14, fill=colour, stroke="#000000")
        if pale:
            drawing.box(x + 14, y, x + 28, y + 14, fill=pale, stroke="#000000")
        drawing.text(x + 34, y + 12, label, size=13)
    return top + ((len(entries) + per_row - 1) // per_row) * 22


def legend_entries(cells, colours, rows=True, pins=False):
    entries = []
    for unit, colour in sorted(colours.items()):
        members = [cell for cell in cells if cell["unit"] == unit]
        if not members:
            continue
        named = sum(not cell["inferred"] for cell in members)
        entries.append((colour, tint(colour, 0.5), "%s  %s (%s named)" % (unit, format(len(members), ","),
                                                                         format(named, ","))))
    counts = Counter(cell["kind"] for cell in cells)
    unassigned = sum(cell["kind"] == "logic" and not cell["unit"] for cell in cells)
    if unassigned:
        entries.append((UNASSIGNED_COLOUR, None, "no unit found  %s cells" % format(unassigned, ",")))
    if counts["port"]:
        entries.append((PORT_BUFFER_COLOUR, None, "port buffers, no unit  %s cells" % format(counts["port"], ",")))
    if counts["tie"]:
        entries.append((TIE_COLOUR, None, "tie cells, no unit  %s cells" % format(counts["tie"], ",")))
    if counts["clock"]:
        entries.append((CLOCK_COLOUR, None, "clock tree  %s buffers" % format(counts["clock"], ",")))
    if counts["htree"]:
        entries.append((HTREE_COLOUR, None, "H-tree  %d buffers" % counts["htree"]))
    if counts["block"]:
        entries.append((BLOCK_COLOUR, None, "macros and partitions"))
    if rows:
        entries.append((ROW_COLOUR, None, "rows"))
    if pins:
        entries.append((PIN_COLOUR, None, "ports"))
    return entries


def source_line(args, layout):
    written = datetime.datetime.fromtimestamp(os.path.getmtime(args.def_file)).strftime("%Y-%m-%d %H:%M")
    line = "%s of %s, drawn by scripts/%s" % (os.path.relpath(args.def_file), written, os.path.basename(__file__))
    if args.run:
        line += ", " + args.run
    return line


def label_blocks(drawing, panel, cells, size=14):
    for cell in cells:
        if cell["kind"] != "block":
            continue
        visible = panel.clip(cell["box"])
        if not visible:
            continue
        x0, y1 = panel.point(visible[0], visible[1])
        x1, y0 = panel.point(visible[2], visible[3])
        if x1 - x0 < 40 or y1 - y0 < 12:
            continue
        name = cell["name"].replace("\\", "")
        drawing.text((x0 + x1) / 2, (y0 + y1) / 2 + size / 2 - 2, name, size=size, anchor="middle",
                     under="#ffffffc0")
        if y1 - y0 > 3 * size:
            drawing.text((x0 + x1) / 2, (y0 + y1) / 2 + size * 1.7, cell["master"], size=size - 3,
                         anchor="middle", colour="#404040")


def units_picture(args, layout, workdir):
    colours = unit_colours(layout["cells"])
    canvas = Canvas(layout, colours, outline_cells=False)
    panel = Panel(layout["die"], 0, 56, args.width)
    body = os.path.join(workdir, "body.png")
    canvas.save(body, layout["die"], panel.width, panel.height)

    drawing = Drawing()
    drawing.text(10, 20, "%s placement by unit, %s" % (layout["design"], source_line(args, layout)),
                 size=16, font=BOLD)
    drawing.text(10, 42, "Registers are coloured by the unit in their instance name, other cells (paler) by the"
                 " unit of most of their neighbours on signal nets. Die %s x %s um." % (
                     format(layout["die"][2] - layout["die"][0], ",g"),
                     format(layout["die"][3] - layout["die"][1], ",g")), size=13)
    drawing.image(panel.left, panel.top, panel.width, panel.height, body)
    label_blocks(drawing, panel, layout["cells"], size=args.label_size)
    bottom = legend(drawing, legend_entries(layout["cells"], colours, rows=bool(layout["rows"])), panel.top + panel.height + 12, args.width)
    drawing.write(args.width, bottom + 6, args.out, args.convert)


def default_region(layout, args):
    die = layout["die"]
    if args.area:
        return tuple(args.area)
    blocks = [cell["box"] for cell in layout["cells"] if cell["master"] == args.partition]
    if not blocks:
        sys.exit("placement picture: no %s instance to take the %s from, give --area" % (args.partition, args.region))
    if args.region == "south":
        return (die[0], die[1], die[2], min(box[1] for box in blocks))
    return (die[0], max(box[3] for box in blocks), die[2], die[3])


def region_picture(args, layout, workdir):
    region = default_region(layout, args)
    if region[2] <= region[0] or region[3] <= region[1]:
        sys.exit("placement picture: the %s region x %g to %g, y %g to %g um is empty" % (
            args.region, region[0], region[2], region[1], region[3]))
    inside = [cell for cell in layout["cells"]
              if cell["box"][0] < region[2] and cell["box"][2] > region[0]
              and cell["box"][1] < region[3] and cell["box"][3] > region[1]]
    colours = unit_colours(layout["cells"])
    canvas = Canvas(layout, colours, outline_cells=True, region=region)
    die = layout["die"]
    height = region[3] - region[1]
    margin = args.margin if args.margin is not None else max(2.0, 0.5 * height)
    span = (region[2] - region[0]) / args.segments
    scale = span / args.width

    # ports and H-tree buffers are kept at least a few pixels wide
    for pin in layout["pins"]:
        grow = (max(0.0, (2.5 * scale - (pin[2] - pin[0])) / 2), max(0.0, (2.5 * scale - (pin[3] - pin[1])) / 2))
        canvas.insert("pins", pin, grow)

    drawing = Drawing()
    drawing.text(10, 20, "%s %s, x %s to %s um, y %s to %s um, %s" % (
        layout["design"], args.title, format(region[0], ",g"), format(region[2], ",g"), format(region[1], ",g"),
        format(region[3], ",g"), source_line(args, layout)), size=16, font=BOLD)
    drawing.text(10, 42, args.caption % {"segments": args.segments, "span": format(round(span), ","),
                                         "scale": "%.2f" % scale}, size=13)
    top = 56
    for number in range(args.segments):
        area = (region[0] + number * span, max(die[1], region[1] - margin), region[0] + (number + 1) * span,
                min(die[3], region[3] + margin))
        panel = Panel(area, 0, top + 18, args.width)
        body = os.path.join(workdir, "segment%d.png" % number)
        canvas.save(body, area, panel.width, panel.height)
        drawing.text(4, top + 14, "x = %s to %s um" % (format(round(area[0]), ","), format(round(area[2]), ",")),
                     size=13, font=BOLD)
        drawing.image(panel.left, panel.top, panel.width, panel.height, body)
        label_blocks(drawing, panel, layout["cells"], size=args.label_size)
        for cell in inside:
            if cell["kind"] != "htree" or not panel.clip(cell["box"]):
                continue
            x, y = panel.point((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2)
            radius = max(10.0, (cell["box"][2] - cell["box"][0]) / scale)
            drawing.circle(x, y, radius, HTREE_COLOUR, 2.5)
            drawing.text(x, y - radius - 4, cell["name"], size=12, font=BOLD, anchor="middle", colour="#b00000",
                         under="#ffffffc0")
        top = panel.top + panel.height + 8

    shown = (region[0], max(die[1], region[1] - margin), region[2], min(die[3], region[3] + margin))
    rows = any(row[0] < shown[2] and row[2] > shown[0] and row[1] < shown[3] and row[3] > shown[1]
               for row in layout["rows"])
    entries = legend_entries(inside, colours, rows=rows, pins=True)
    entries.append((REGION_COLOUR, None, "the region, where no row covers it"))
    bottom = legend(drawing, entries, top + 8, args.width)
    drawing.write(args.width, bottom + 6, args.out, args.convert)


def main():
    parser = argparse.ArgumentParser(description="placement pictures from a DEF, cells coloured by unit")
    parser.add_argument("mode", choices=("units", "region"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--split", action="append", default=[],
                        help="a unit (regular expression) whose own instances are units of their own")
    parser.add_argument("--clock-tree", default=r"^(clkbuf|clkload|clone_clk)")
    parser.add_argument("--htree", default=r"^htree_")
    parser.add_argument("--tie", default=r"tie(hi|lo)", help="masters of tie cells")
    parser.add_argument("--max-net-pins", type=int, default=40, help="larger nets carry no unit")
    parser.add_argument("--run", default="", help="the run that made the layout, for the caption")
    parser.add_argument("--label-size", type=int, default=14)
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--region", choices=("south", "north"), default="south",
                        help="without --area: below or above the partitions")
    parser.add_argument("--partition", default="rdo_partition", help="master of the partitions")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="region in um")
    parser.add_argument("--segments", type=int, default=3)
    parser.add_argument("--margin", type=float, help="context around the region in um")
    parser.add_argument("--title", default="region")
    parser.add_argument("--caption", default="%(segments)d stacked segments of %(span)s um, %(scale)s um a pixel.")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit("placement picture: no file %s" % path)
    masters, sites = read_lef(args.lef)
    written = os.path.getmtime(args.def_file)
    for path in args.lef:
        if os.path.getmtime(path) > written:
            print("placement picture: warning: %s is newer than the layout, so its macros may have other sizes"
                  " than the layout was made with" % path)
    layout = read_def(args.def_file, masters, sites)
    missing = sorted({cell["master"] for cell in layout["cells"]} - set(masters))
    if missing or not layout["cells"]:
        sys.exit("placement picture: no cells, or masters without LEF: %s" % " ".join(missing[:5]))
    classify(layout, masters, args)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with tempfile.TemporaryDirectory() as workdir:
        if args.mode == "units":
            units_picture(args, layout, workdir)
        else:
            region_picture(args, layout, workdir)
    print("placement picture: %s" % args.out)


if __name__ == "__main__":
    main()

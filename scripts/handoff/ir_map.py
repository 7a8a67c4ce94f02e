#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# blue, cyan, green, yellow, red
STOPS = [(0.0, (40, 40, 200)), (0.25, (0, 170, 230)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)),
         (1.0, (220, 30, 30))]
LEVELS = 12
IMAGE_WIDTH = 1600


def fail(reason):
    print(f"handoff ir map: FAIL ({reason})")
    sys.exit(1)


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            red, green, blue = (round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
            return (red << 16) | (green << 8) | blue
    return (STOPS[-1][1][0] << 16) | (STOPS[-1][1][1] << 8) | STOPS[-1][1][2]


def read_facts(path):
    die, blocks = None, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "die":
            die = tuple(float(value) for value in words[1:5])
        elif words and words[0] == "block":
            blocks.append((words[1].replace("\\", ""), tuple(float(value) for value in words[4:8])))
    if die is None:
        raise ValueError(f"{path}: no die")
    return die, blocks


def pick_run(results_dir, level, load, rail):
    """The analysed instance with the largest drop of this rail and load."""
    best = None
    for path in sorted(Path(results_dir).glob(f"{level}_{load}_*.csv")):
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                if row["rail"] == rail and (best is None or float(row["drop_mv"]) > float(best["drop_mv"])):
                    best = row
    if best is None:
        raise ValueError(f"no {level} {load} {rail} result in {results_dir}")
    return best


def rail_volts(path):
    values = {float(line.split(",")[3]) for line in Path(path).read_text().splitlines() if line.strip()}
    if len(values) != 1:
        raise ValueError(f"{path}: sources of {len(values)} voltages")
    return values.pop()


def read_pins(path, volts):
    pins = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            pins.append((float(row["X location"]), float(row["Y location"]),
                         1000.0 * abs(float(row["Voltage"]) - volts), row["Instance"]))
    if not pins:
        raise ValueError(f"{path}: no cell pins")
    return pins


def write_grid(path, header, die, pitch, cells):
    columns = math.ceil((die[2] - die[0]) / pitch)
    rows = math.ceil((die[3] - die[1]) / pitch)
    with open(path, "w") as stream:
        for line in header:
            stream.write(f"# {line}\n")
        stream.write(f"ncols {columns}\nnrows {rows}\nxllcorner {die[0]:.3f}\nyllcorner {die[1]:.3f}\n"
                     f"cellsize {pitch:g}\nNODATA_value -\n")
        for row in reversed(range(rows)):
            stream.write(" ".join(f"{cells[(column, row)]:.3f}" if (column, row) in cells else "-"
                                  for column in range(columns)) + "\n")


def draw(path, title, die, blocks, pitch, cells, worst, scale_mv):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    bins = [layout.layer(index + 1, 0) for index in range(LEVELS)]
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    marker = layout.layer(102, 0)

    # drop per grid cell
    for (column, row), drop in cells.items():
        level = min(LEVELS - 1, int(LEVELS * drop / scale_mv)) if scale_mv > 0 else 0
        x0, y0 = die[0] + column * pitch, die[1] + row * pitch
        top.shapes(bins[level]).insert(db.DBox(x0, y0, x0 + pitch, y0 + pitch))

    # die, macros and blocks
    width, height = die[2] - die[0], die[3] - die[1]
    text_size = width / 90
    top.shapes(outline).insert(db.DBox(*die))
    for name, box in blocks:
        top.shapes(outline).insert(db.DBox(*box))
        label_size = text_size * 0.6
        fitting = [label for label in (name, name.removesuffix(".u_macro"), name.removesuffix(".u_macro").split(".")[-1])
                   if 0.75 * label_size * len(label) < box[2] - box[0] - label_size]
        if fitting:
            top.shapes(labels).insert(db.DText(fitting[0], db.DTrans(db.DVector(box[0] + label_size,
                                                                                box[3] - 2 * label_size)),
                                               label_size, 0))

    # worst pin
    x, y, drop, instance = worst
    arm = width / 120
    top.shapes(marker).insert(db.DBox(x - arm, y - arm / 6, x + arm, y + arm / 6))
    top.shapes(marker).insert(db.DBox(x - arm / 6, y - arm, x + arm / 6, y + arm))

    # title and scale
    top.shapes(labels).insert(db.DText(title[0], db.DTrans(db.DVector(die[0], die[3] + 2.2 * text_size)), text_size, 0))
    top.shapes(labels).insert(db.DText(title[1], db.DTrans(db.DVector(die[0], die[3] + 0.8 * text_size)),
                                       text_size * 0.8, 0))
    bar_y = die[1] - 3.0 * text_size
    step = width / 2 / LEVELS
    for index in range(LEVELS):
        top.shapes(bins[index]).insert(db.DBox(die[0] + index * step, bar_y, die[0] + (index + 1) * step,
                                               bar_y + text_size))
    for index in range(0, LEVELS + 1, 3):
        top.shapes(labels).insert(db.DText(f"{scale_mv * index / LEVELS:.2f}",
                                           db.DTrans(db.DVector(die[0] + index * step, bar_y - 1.4 * text_size)),
                                           text_size * 0.7, 0))
    top.shapes(labels).insert(db.DText("mV drop", db.DTrans(db.DVector(die[0] + width / 2 + text_size, bar_y)),
                                       text_size * 0.8, 0))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-font": "1",
                       "apply-text-trans": "true", "text-color": "#000000", "text-visible": "true"}.items():
        view.set_config(key, value)

    def show(layer_number, fill, frame, width_px=1, filled=True):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_number}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if filled else 1
        node.width = width_px
        view.insert_layer(view.end_layers(), node)

    for index in range(LEVELS):
        fill = colour((index + 0.5) / LEVELS)
        show(index + 1, fill, fill, 0)
    show(100, 0x000000, 0x000000, 1, False)
    show(101, 0x000000, 0x000000, 1, False)
    show(102, 0x000000, 0x000000, 1)
    margin = 0.02 * width
    area = db.DBox(die[0] - margin, bar_y - 2.5 * text_size, die[2] + margin, die[3] + 4.0 * text_size)
    view.zoom_box(area)
    image_height = max(200, round(IMAGE_WIDTH * area.height() / area.width()))
    view.save_image(str(path), IMAGE_WIDTH, image_height)


def main():
    parser = argparse.ArgumentParser(description="static IR-drop map of one rail and load, as a picture and a grid")
    parser.add_argument("--grid-dir", required=True, help="voltage and source files of the analysis")
    parser.add_argument("--results-dir", required=True, help="result tables of the analysis")
    parser.add_argument("--level", required=True, choices=["top", "partition"])
    parser.add_argument("--load", required=True, choices=["shift", "workload"])
    parser.add_argument("--rail", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--facts", required=True, help="the level's database figures")
    parser.add_argument("--pitch", type=float, default=10.0, help="grid pitch in um")
    parser.add_argument("--toggle", type=float, required=True, help="transitions a cycle of every net in shift")
    parser.add_argument("--png", required=True)
    parser.add_argument("--text", required=True)
    args = parser.parse_args()

    try:
        run = pick_run(args.results_dir, args.level, args.load, args.rail)
        stem = f"{args.level}_{args.load}_{run['instance']}_{args.rail}"
        volts = rail_volts(Path(args.grid_dir) / f"{stem}.vsrc")
        pins = read_pins(Path(args.grid_dir) / f"{stem}.voltage.csv", volts)
        die, blocks = read_facts(args.facts)
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.design} {args.load} {args.rail}: {error}")

    outside = [pin for pin in pins if not (die[0] <= pin[0] <= die[2] and die[1] <= pin[1] <= die[3])]
    if outside:
        fail(f"{stem}: {len(outside)} pins outside the die, first {outside[0][3]} at ({outside[0][0]}, {outside[0][1]})")
    cells = {}
    for x, y, drop, _ in pins:
        key = (min(int((x - die[0]) // args.pitch), math.ceil((die[2] - die[0]) / args.pitch) - 1),
               min(int((y - die[1]) // args.pitch), math.ceil((die[3] - die[1]) / args.pitch) - 1))
        cells[key] = max(drop, cells.get(key, 0.0))
    worst = max(pins, key=lambda pin: pin[2])
    if abs(worst[2] - float(run["drop_mv"])) > 0.01:
        fail(f"{stem}: worst drop {worst[2]:.3f} mV in the voltages, {run['drop_mv']} mV in the result")

    load = f"shift, every clock gate open, {100 * args.toggle:g}% toggle" if args.load == "shift" else \
        "sustained workload at peak occupancy"
    activity = "" if run["instance"] in ("all", args.design) else f", activity of {run['instance']}"
    summary = f"worst drop {worst[2]:.3f} mV at ({worst[0]:.3f}, {worst[1]:.3f}) um, {args.rail} pin of {worst[3]}"
    header = [f"static IR drop of {args.rail} ({volts:g} V), {args.design}, {load}{activity}, "
              f"{float(run['power_mw']):.2f} mW, typical corner",
              summary,
              f"grid of {args.pitch:g} um from the die's lower left corner, rows from north to south; "
              f"each value is the worst drop in mV of the cell pins inside, - where there is none"]
    write_grid(args.text, header, die, args.pitch, cells)
    draw(args.png, [f"{args.design} {args.rail}, {load}{activity}, {float(run['power_mw']):.1f} mW", summary],
         die, blocks, args.pitch, cells, worst, max(worst[2], 1e-6))
    print(f"handoff ir map: {args.design} {args.load} {args.rail}: {summary}")


if __name__ == "__main__":
    main()

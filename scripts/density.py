import argparse
import csv
import json
import math
import multiprocessing
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

NAME = "density"

# layer, its name in the kit's density deck, global rules and windowed rules
# as (minimum rule, value key, maximum rule, value key)
LAYERS = [
    ("Activ", "activ", ("AFil.g", "AFil_g", "AFil.g1", "AFil_g1"), ("AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3")),
    ("GatPoly", "poly", ("GFil.g", "GFil_g", None, None), None),
    ("Metal1", "metal1", ("M1.j", "M1_j", "M1.k", "M1_k"), ("M1Fil.h", "MFil_h", "M1Fil.k", "MFil_k")),
    ("Metal2", "metal2", ("M2.j", "Mn_j", "M2.k", "Mn_k"), ("M2Fil.h", "MFil_h", "M2Fil.k", "MFil_k")),
    ("Metal3", "metal3", ("M3.j", "Mn_j", "M3.k", "Mn_k"), ("M3Fil.h", "MFil_h", "M3Fil.k", "MFil_k")),
    ("Metal4", "metal4", ("M4.j", "Mn_j", "M4.k", "Mn_k"), ("M4Fil.h", "MFil_h", "M4Fil.k", "MFil_k")),
    ("Metal5", "metal5", ("M5.j", "Mn_j", "M5.k", "Mn_k"), ("M5Fil.h", "MFil_h", "M5Fil.k", "MFil_k")),
    ("TopMetal1", "topmetal1", ("TM1.c", "TM1_c", "TM1.d", "TM1_d"), None),
    ("TopMetal2", "topmetal2", ("TM2.c", "TM2_c", "TM2.d", "TM2_d"), None),
]

# A layer without a window rule is given the metals' windows, for information.
INFORMATION_GRID = "met"

# outline layers in the deck's order of preference
OUTLINES = [("prBoundary", "prboundary_drw"), ("EdgeSeal boundary", "edgeseal_bound")]


class Unmeasured(Exception):
    pass


def verdict(passed, detail):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} ({detail})")
    sys.exit(0 if passed else 1)


def deck_layer(text, name):
    found = re.search(rf"^{name} = get_polygons\((\d+), (\d+)\)", text, re.M)
    if not found:
        raise Unmeasured(f"the density deck defines no layer {name}")
    return int(found.group(1)), int(found.group(2))


# The layer as the deck composes it, for example
# activ_drw.join(activ_filler).join(activ_mask), read as steps from left to
# right. The first term must be the drawing.
def deck_composition(text, layer, name):
    found = re.search(rf"^{name} = (\w+)((?:\.(?:join|not)\(\w+\))*)$", text, re.M)
    if not found or not found.group(1).endswith("_drw"):
        raise Unmeasured(f"the density deck composes {layer} otherwise than from its drawing")
    base = found.group(1)[:-len("_drw")]
    parts = [("join", "drawing", deck_layer(text, found.group(1)))]
    for step, term in re.findall(r"\.(join|not)\((\w+)\)", found.group(2)):
        if not term.startswith(base + "_"):
            raise Unmeasured(f"the density deck counts {term} in {layer}")
        parts.append((step, term[len(base) + 1:], deck_layer(text, term)))
    return parts


# the window grid that the deck's window rules use on a layer, if any
def deck_grid(text, name):
    listed = re.search(r"^mets_lay = \[([a-z0-9, ]+)\]$", text, re.M)
    if listed and name in [item.strip() for item in listed.group(1).split(",")]:
        name = "met_lay"
    grids = set(re.findall(rf"\b{name}\.with_density_backup\([^,]+,\s*(\w+)_tile_size,", text))
    if len(grids) > 1:
        raise Unmeasured(f"the density deck gives {name} windows of {len(grids)} sizes")
    return grids.pop() if grids else None


def read_rules(deck_path):
    with open(deck_path) as handle:
        text = handle.read()

    # the values as the deck takes them: the kit's defaults, overridden by
    # the technology file where it has them
    deck_dir = os.path.dirname(os.path.abspath(deck_path))
    default_path = os.path.join(deck_dir, "sg13g2_tech_default.json")
    tech_path = os.path.normpath(os.path.join(deck_dir, "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"))
    values = {}
    for path in (default_path, tech_path):
        if not os.path.isfile(path):
            raise Unmeasured(f"no rule values in {path}")
        with open(path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))

    def value(key):
        if f"drc_rules['{key}']" not in text:
            raise Unmeasured(f"the density deck does not use {key}")
        number = values.get(key)
        if not isinstance(number, (int, float)) or isinstance(number, bool):
            raise Unmeasured(f"no value for {key}")
        return float(number)

    grids = {}

    def grid(prefix):
        if prefix not in grids:
            size_name = re.search(rf"^{prefix}_size = (\w+)\.um$", text, re.M)
            step = re.search(rf"^{prefix}_step = ([0-9.]+) \* {prefix}_size$", text, re.M)
            size_key = size_name and re.search(rf"^{size_name.group(1)} = drc_rules\['(\w+)'\]\.to_f$", text, re.M)
            if not step or not size_key:
                raise Unmeasured(f"the density deck gives no size or no step for its {prefix} windows")
            size = value(size_key.group(1))
            grids[prefix] = {"size": size, "step": float(step.group(1)) * size}
            if not 0 < grids[prefix]["step"] <= size:
                raise Unmeasured(f"window {size} um with step {grids[prefix]['step']} um")
        return grids[prefix]

    layers = []
    for layer, deck_name, (low_rule, low_key, high_rule, high_key), window_rules in LAYERS:
        prefix = deck_grid(text, deck_name)
        if (window_rules is not None) != (prefix is not None):
            raise Unmeasured(f"the density deck's windows for {layer} differ from this script's")
        window = dict(grid(prefix or INFORMATION_GRID))
        if window_rules:
            window_low_rule, window_low_key, window_high_rule, window_high_key = window_rules
            window.update(low_rule=window_low_rule, low=value(window_low_key),
                          high_rule=window_high_rule, high=value(window_high_key))
        layers.append({
            "name": layer,
            "parts": deck_composition(text, layer, deck_name),
            "global": (low_rule, value(low_key), high_rule, value(high_key) if high_key else None),
            "window": window,
            "ruled": window_rules is not None,
        })
    outlines = [(label, deck_layer(text, name)) for label, name in OUTLINES]
    return layers, outlines


# Windows are placed as the deck places them: a grid of the given size and
# step from the outline's lower left, an extra row and column flush with the
# top and right edges where the grid falls short, and only windows inside
# the outline kept.
def windows(outline, window):
    left, bottom, right, top = outline
    width, height = right - left, top - bottom
    size, step = window["size"], window["step"]
    # The deck drops windows that stick out of the outline, so it would check
    # no window at all on a smaller block. Such a block is refused here.
    if width < size or height < size:
        raise Unmeasured(f"outline {width:.3f} x {height:.3f} um is smaller than the {size:.0f} um window")

    def starts(origin, extent):
        count = max(1 + math.floor((extent - size) / step), 1)
        places = [origin + index * step for index in range(count)]
        if extent > size + (count - 1) * step:
            places.append(origin + extent - size)
        return places

    boxes = []
    for y in starts(bottom, height):
        for x in starts(left, width):
            boxes.append((x, y, x + size, y + size))
    return boxes


def load(path, layers):
    import klayout.db as kdb

    options = kdb.LoadLayoutOptions()
    if layers is not None:
        options.layer_map = kdb.LayerMap()
        for number, (layer, datatype) in enumerate(layers):
            options.layer_map.map(kdb.LayerInfo(layer, datatype), number)
        options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unmeasured(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes(layout, top, layer, store):
    import klayout.db as kdb

    index = layout.find_layer(kdb.LayerInfo(*layer))
    if index is None:
        return None
    region = kdb.Region(top.begin_shapes_rec(index), store)
    return region if not region.is_empty() else None


# One layer in a process of its own: the layer is merged in the hierarchy
# and then flattened once, so that each window is a plain sum of areas.
def measure_layer(path, layer, outline, boxes, footprints, absent, threads):
    import klayout.db as kdb

    layout, top = load(path, [source for _, _, source in layer["parts"]])
    store = kdb.DeepShapeStore()
    store.threads = threads
    (_, _, drawing), *others = layer["parts"]
    counted = shapes(layout, top, drawing, store)
    drawn = f"{layer['name']} ({drawing[0]}/{drawing[1]})"
    if counted is None and not absent:
        raise Unmeasured(f"no {drawn} in {path}")
    if counted is not None and absent:
        raise Unmeasured(f"{drawn} was given as absent but is drawn in {path}")
    if counted is None:
        counted = kdb.Region()
    present = []
    for step, purpose, source in others:
        region = shapes(layout, top, source, store)
        if region is None:
            continue
        present.append(purpose)
        counted = counted + region if step == "join" else counted - region
    counted.merge()

    flat = kdb.Region()
    flat.insert(counted)
    flat.merged_semantics = False

    dbu = layout.dbu
    frame = kdb.Region(kdb.DBox(*outline).to_itype(dbu))
    frame_area = frame.area()
    total = flat.area()
    inside = flat.area(frame.bbox())
    result = {
        "outside": (total - inside) * dbu * dbu,
        "present": present,
        "global": total / frame_area,
        "windows": [],
    }
    for box in boxes:
        window = kdb.DBox(*box).to_itype(dbu)
        window_area = (frame & kdb.Region(window)).area()
        result["windows"].append(flat.area(window) / window_area)
    result["footprints"] = [flat.area(kdb.DBox(*box).to_itype(dbu)) / kdb.DBox(*box).to_itype(dbu).area()
                            for _, box in footprints]
    return result


# placed instances of the named cells, at any depth
def instances(layout, top, names):
    placed = []
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise Unmeasured(f"no cell {name} in the layout")
        found = top.begin_instances_rec()
        found.targets = [cell.cell_index()]
        count = 0
        while not found.at_end():
            box = cell.bbox().transformed(found.trans() * found.inst_trans()).to_dtype(layout.dbu)
            placed.append((name, (box.left, box.bottom, box.right, box.top)))
            count += 1
            found.next()
        if count == 0:
            raise Unmeasured(f"{name} is not placed in {top.name}")
    return placed


def percent(value):
    return f"{100 * value:.2f}%"


def place(box):
    return f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})"


def judge(value, low, high):
    if value < low:
        return "below"
    if high is not None and value > high:
        return "above"
    return None


def recipe_text(parts):
    (_, first, _), *others = parts
    return first + "".join(f" {'+' if step == 'join' else '-'} {purpose}" for step, purpose, _ in others)


# consecutive layers that share a key, as (key, names)
def runs(layers, key):
    grouped = []
    for layer in layers:
        if grouped and grouped[-1][0] == key(layer):
            grouped[-1][1].append(layer["name"])
        else:
            grouped.append((key(layer), [layer["name"]]))
    return grouped


def span(names):
    return f"{names[0]} to {names[-1]}" if len(names) > 2 else " and ".join(names)


def main():
    parser = argparse.ArgumentParser(description="layer density over a block, by the kit's density rules")
    parser.add_argument("gds")
    parser.add_argument("--deck", required=True, help="the kit's density rule deck")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--footprint", action="append", default=[], metavar="CELL",
                        help="also give the density over each placed instance of this cell")
    parser.add_argument("--absent", action="append", default=[], metavar="LAYER",
                        help="a layer that the block does not draw, counted as empty")
    args = parser.parse_args()

    started = time.time()
    try:
        if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
            raise Unmeasured(f"no layout {args.gds}")
        layers, outline_layers = read_rules(args.deck)
        unknown = set(args.absent) - {layer["name"] for layer in layers}
        if unknown:
            raise Unmeasured(f"no layer {', '.join(sorted(unknown))} to leave out")

        import klayout.db as kdb

        layout, top = load(args.gds, None)
        dbu = layout.dbu
        outline = None
        for label, layer in outline_layers:
            index = layout.find_layer(kdb.LayerInfo(*layer))
            if index is not None:
                region = kdb.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    if region.merged().area() != region.bbox().area():
                        raise Unmeasured(f"the {label} of {args.gds} is not one rectangle")
                    outline, source = region.bbox().to_dtype(dbu), f"{label} {layer[0]}/{layer[1]}"
                    break
        if outline is None:
            outline, source = top.dbbox(), "layout extent"
        if outline.empty() or outline.area() == 0:
            raise Unmeasured(f"{args.gds} has no outline")
        outline = (outline.left, outline.bottom, outline.right, outline.top)
        boxes = [windows(outline, layer["window"]) for layer in layers]
        footprints = instances(layout, top, args.footprint)
        design = top.name
        del layout

        workers = max(1, min(args.threads, len(layers)))
        inner = max(1, args.threads // workers)
        context = multiprocessing.get_context("spawn")
        with ProcessPoolExecutor(max_workers=workers, mp_context=context) as pool:
            jobs = [pool.submit(measure_layer, args.gds, layer, outline, layer_boxes, footprints,
                                 layer["name"] in args.absent, inner) for layer, layer_boxes in zip(layers, boxes)]
            results = [job.result() for job in jobs]
    except Exception as error:
        verdict(False, f"not measured: {error}")

    width, height = outline[2] - outline[0], outline[3] - outline[1]
    recipes = []
    for recipe, names in runs(layers, lambda layer: recipe_text(layer["parts"])):
        recipes.append(f"{span(names)} {recipe}")
    lines = [
        f"# density of {design} in {args.gds}",
        f"# outline {place(outline)} um ({source}), {width * height:.3f} um2",
        f"# counted as the deck counts them: {', '.join(recipes)}",
    ]
    grids = {}
    for layer, layer_boxes in zip(layers, boxes):
        grid = grids.setdefault((layer["window"]["size"], layer["window"]["step"]), [len(layer_boxes), []])
        if layer["ruled"]:
            grid[1].append(layer)
    for (size, step), (count, ruled) in grids.items():
        limits = [f"{span(names)} {percent(low)} to {percent(high)}"
                  for (low, high), names in runs(ruled, lambda layer: (layer["window"]["low"], layer["window"]["high"]))]
        lines.append(f"# windows {size:.0f} x {size:.0f} um at a step of {step:.0f} um, {count} windows: "
                     f"{', '.join(limits) or 'no window rule'}")
    lines.append("")

    table = [["layer", "global", "global rules", "lowest window", "at", "highest window", "at",
              "window rules", "verdict"]]
    rows = []
    findings = []
    verdicts = {}
    for layer, layer_boxes, result in zip(layers, boxes, results):
        name = layer["name"]
        low_rule, low, high_rule, high = layer["global"]
        densities = result["windows"]
        lowest = min(range(len(layer_boxes)), key=lambda index: densities[index])
        highest = max(range(len(layer_boxes)), key=lambda index: densities[index])

        outside = []
        side = judge(result["global"], low, high)
        if side:
            rule, limit = (low_rule, low) if side == "below" else (high_rule, high)
            outside.append((side, f"{name} global {percent(result['global'])} {side} {rule} {percent(limit)}"))
        global_rules = f"{low_rule} {percent(low)}" + (f", {high_rule} {percent(high)}" if high_rule else "")
        rows.append([design, name, "global", *[f"{value:.3f}" for value in outline],
                     f"{100 * result['global']:.3f}", low_rule, f"{100 * low:.2f}", high_rule or "",
                     "" if high is None else f"{100 * high:.2f}", "no" if side else "yes"])

        window = layer["window"]
        if layer["ruled"]:
            window_rules = f"{window['low_rule']} {percent(window['low'])}, {window['high_rule']} {percent(window['high'])}"
            limits = [window["low_rule"], f"{100 * window['low']:.2f}", window["high_rule"], f"{100 * window['high']:.2f}"]
        else:
            window_rules = "no window rule"
            limits = ["", "", "", ""]
        for box, density in zip(layer_boxes, densities):
            side = judge(density, window["low"], window["high"]) if layer["ruled"] else None
            if side:
                rule, limit = (window["low_rule"], window["low"]) if side == "below" else (window["high_rule"], window["high"])
                outside.append((side, f"{name} window {place(box)} {percent(density)} {side} {rule} {percent(limit)}"))
            rows.append([design, name, "window", *[f"{value:.3f}" for value in box], f"{100 * density:.3f}",
                         *limits, "no" if side else "yes"])

        sides = {side for side, _ in outside}
        if "above" in sides:
            verdicts[name] = "over the kit's maximum"
        elif sides:
            verdicts[name] = "needs fill"
        else:
            verdicts[name] = "within the kit's limits as drawn"
        findings.extend(line for _, line in outside)
        table.append([name, percent(result["global"]), global_rules,
                      percent(densities[lowest]), place(layer_boxes[lowest]), percent(densities[highest]),
                      place(layer_boxes[highest]), window_rules, verdicts[name]])

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    if args.footprint:
        lines.append("")
    for cell in args.footprint:
        placed = [index for index, (name, _) in enumerate(footprints) if name == cell]
        figures = []
        for layer, result in zip(layers, results):
            values = [result["footprints"][index] for index in placed]
            low, high = min(values), max(values)
            figures.append(f"{layer['name']} {percent(low)}" if f"{low:.4f}" == f"{high:.4f}"
                           else f"{layer['name']} {percent(low)} to {percent(high)}")
            for index in placed:
                rows.append([design, layer["name"], f"footprint {cell}", *[f"{value:.3f}" for value in footprints[index][1]],
                             f"{100 * result['footprints'][index]:.3f}", "", "", "", "", ""])
        lines.append(f"over {cell} ({len(placed)} placed): {', '.join(figures)}")

    notes = [f"{name} is not drawn in this layout and counts as empty" for name in args.absent]
    for layer, result in zip(layers, results):
        if result["present"]:
            notes.append(f"{layer['name']} has {' and '.join(result['present'])} shapes, counted as the deck counts them")
        if result["outside"] > 0:
            notes.append(f"{layer['name']} has {result['outside']:.3f} um2 outside the outline, "
                         "counted in the global figure as the deck counts it")
    lines.append("")
    lines.extend(f"note: {note}" for note in notes)
    lines.append(f"outside the kit's limits: {len(findings)}")
    lines.extend(f"outside: {line}" for line in findings)

    for path in (args.report, args.csv):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["design", "layer", "kind", "x0_um", "y0_um", "x1_um", "y1_um", "density_percent",
                         "min_rule", "min_percent", "max_rule", "max_percent", "within"])
        writer.writerows(rows)

    print("\n".join(line for line in lines if not line.startswith("outside: ")))
    grouped = {}
    for layer in layers:
        grouped.setdefault(verdicts[layer["name"]], []).append(layer["name"])
    summary = "; ".join(f"{state}: {', '.join(names)}" for state, names in grouped.items())
    verdict(True, f"{design} measured in {time.time() - started:.0f} s; {summary}")


if __name__ == "__main__":
    main()

import argparse
import math
import os
import sys

NAME = "tm2-spacing"


def verdict(passed, detail):
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} ({detail})")
    sys.exit(0 if passed else 1)


def drawing_layer(map_file, layer_name):
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == layer_name and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    raise ValueError(f"no drawing layer for {layer_name} in {map_file}")


def line_key(edge):
    dx, dy = edge.dx(), edge.dy()
    step = math.gcd(abs(dx), abs(dy))
    dx, dy = dx // step, dy // step
    return dx, dy, dx * edge.p1.y - dy * edge.p1.x


def parameter(edge, point):
    return point.x * edge.dx() + point.y * edge.dy()


# polygon edges by line, found again from any piece of them
class EdgeIndex:
    def __init__(self, edges):
        self.lines = {}
        for number, edge in enumerate(edges.each()):
            start, end = sorted((parameter(edge, edge.p1), parameter(edge, edge.p2)))
            self.lines.setdefault(line_key(edge), []).append((start, end, number))

    def parent(self, piece):
        low, high = sorted((parameter(piece, piece.p1), parameter(piece, piece.p2)))
        for start, end, number in self.lines.get(line_key(piece), []):
            if start <= low and high <= end:
                return number
        raise LookupError(f"edge {piece} is on no polygon edge")


def measure(path, layer, args):
    import klayout.db as kdb

    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    options.layer_map.map(kdb.LayerInfo(*layer), 0)
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]

    dbu = layout.dbu
    half_width = round(args.width / 2 / dbu)
    space = round(args.space / dbu)
    run = round(args.run / dbu)

    index = layout.find_layer(kdb.LayerInfo(*layer))
    metal = kdb.Region()
    if index is not None:
        metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    edges = metal.edges()

    # wide parts
    wide = metal.sized(-half_width).sized(half_width) & metal

    # Only the metal edges of the wide parts are measured, not the cut where
    # a wide part joins a narrow one, so a run counts along the wide part alone.
    wide_edges = wide.edges() & edges

    # search to twice the rule for the margin, over the run by one grid step
    found = wide_edges.separation_check(edges, 2 * space, False, kdb.Edges.Projection,
                                        None, run + 1, None)

    # each pair of wide lines comes from both sides
    lookup = EdgeIndex(edges)
    pairs = {}
    nearest = None
    for pair in found.each():
        distance = pair.distance() * dbu
        if nearest is None or distance < nearest:
            nearest = distance
        if pair.distance() >= space:
            continue
        first = lookup.parent(pair.first)
        second = lookup.parent(pair.second)
        key = (min(first, second), max(first, second))
        overlap = min(pair.first.length(), pair.second.length()) * dbu
        known = pairs.get(key)
        if known is None or distance < known["space"]:
            pairs[key] = {"space": distance, "run": overlap, "box": pair.bbox(), "dbu": dbu}

    summary = {
        "top": top.name,
        "polygons": metal.count(),
        "wide": wide.count(),
        "nearest": nearest,
        "pairs": sorted(pairs.values(), key=lambda item: item["space"]),
    }
    return summary


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def location(item):
    box, dbu = item["box"], item["dbu"]
    return (f"({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) um, "
            f"box {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=float, default=5.0)
    parser.add_argument("--space", type=float, default=5.0)
    parser.add_argument("--run", type=float, default=50.0)
    args = parser.parse_args()

    try:
        layer = drawing_layer(args.layer_map, "TopMetal2")
        results = []
        for path in args.gds:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise FileNotFoundError(f"no layout {path}")
            results.append(measure(path, layer, args))
    except Exception as error:
        verdict(False, f"not measured: {error}")

    lines = [f"TopMetal2 {layer[0]}/{layer[1]}, wider than {args.width} um, "
             f"closer than {args.space} um, run over {args.run} um"]
    total = 0
    worst = None
    for path, result in zip(args.gds, results):
        pairs = result["pairs"]
        total += len(pairs)
        nearest = result["nearest"]
        nearest = f"none within {2 * args.space} um" if nearest is None else f"{nearest:.3f} um"
        lines.append(f"{result['top']}: {result['polygons']} polygons, {result['wide']} wide parts, "
                     f"{count(len(pairs), 'pair')} too close, nearest line along a wide part "
                     f"{nearest} ({path})")
        for item in pairs:
            lines.append(f"  space {item['space']:.3f} um, run {item['run']:.3f} um at {location(item)}")
            if worst is None or item["space"] < worst[1]["space"]:
                worst = (result["top"], item)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:1] + [line for line in lines[1:] if not line.startswith("  ")]))
    for line in [line for line in lines if line.startswith("  ")][:20]:
        print(line)

    if sum(result["polygons"] for result in results) == 0:
        verdict(False, "no TopMetal2 shapes in any layout")
    if total:
        top, item = worst
        verdict(False, f"{count(total, 'pair')} too close, worst {item['space']:.3f} um in {top} at {location(item)}")
    verdict(True, f"no pair too close in {', '.join(result['top'] for result in results)}")


if __name__ == "__main__":
    main()

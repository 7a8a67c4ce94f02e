#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|[^\s()]+")
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+)")
RAILS = ("VDD", "VSS")
LOADS = ("shift", "workload")
LEVELS = ("partition", "top")


def fail(name, reason):
    print(f"{name}: FAIL ({reason})")
    sys.exit(1)


def parse_saif(path):
    stack = [[]]
    for match in TOKEN.finditer(Path(path).read_text()):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise ValueError(f"{path}: unbalanced parentheses")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token.strip('"'))
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise ValueError(f"{path}: not a SAIF file")
    return stack[0][0]


def children(node, key):
    return [child for child in node if isinstance(child, list) and child and child[0] == key]


def saif_nets(path, scope):
    """Nets under the scope, by flat name with '.' between levels, in ns."""
    root = parse_saif(path)
    number, unit = re.match(r"(\d+)\s*(\w+)$", " ".join(children(root, "TIMESCALE")[0][1:])).groups()
    scale = float(number) * TIME_UNITS[unit]
    duration = float(children(root, "DURATION")[0][1]) * scale

    node = root
    for name in scope.split("."):
        found = [child for child in children(node, "INSTANCE") if child[1] == name]
        if not found:
            raise ValueError(f"{path}: no instance {name} of scope {scope}")
        node = found[0]

    nets = {}

    def walk(instance, prefix):
        for net_list in children(instance, "NET"):
            for net in net_list[1:]:
                values = {entry[0]: float(entry[1]) for entry in net[1:]}
                nets[prefix + net[0]] = (values.get("T1", 0.0) * scale, values.get("TC", 0.0))
        for child in children(instance, "INSTANCE"):
            walk(child, prefix + child[1] + ".")

    walk(node, "")
    return duration, nets


def run_windows(args):
    figures = {}
    for line in Path(args.log).read_text().splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        fail("ir-drop", f"no workload window in {args.log}")
    start, end = figures["workload_start_ns"], figures["workload_end_ns"]
    count = max(1, round((end - start) / args.window))
    step = (end - start) / count
    print(" ".join(str(round(start + index * step)) for index in range(count + 1)))


def run_activity(args):
    # Each run dumps from its window's start to the end of the bench, so a
    # window is the difference of two neighbouring dumps.
    dumps = []
    for path in args.saif:
        try:
            dumps.append(saif_nets(path, args.scope))
        except (OSError, ValueError, IndexError, KeyError, AttributeError) as error:
            fail("ir-drop", f"activity dump unread: {error}")

    pattern = re.compile(re.escape(args.occupancy) + r"\\\[(\d+)\\\]$")
    rows = []
    for index in range(len(dumps) - 1):
        (duration, nets), (next_duration, next_nets) = dumps[index], dumps[index + 1]
        length = duration - next_duration
        if length <= 0:
            fail("ir-drop", f"dumps {args.saif[index]} and {args.saif[index + 1]} are out of order")
        occupancy = 0.0
        bits = 0
        for name, (high, _) in nets.items():
            match = pattern.match(name)
            if match:
                occupancy += 2 ** int(match.group(1)) * (high - next_nets.get(name, (0.0, 0.0))[0]) / length
                bits += 1
        if bits == 0:
            fail("ir-drop", f"no bits of {args.occupancy} in {args.saif[index]}")
        toggles = sum(count - next_nets.get(name, (0.0, 0.0))[1] for name, (_, count) in nets.items())
        rows.append((index, length, occupancy, toggles))

    peak = max(rows, key=lambda row: row[2])
    index, length, occupancy, _ = peak
    first_ns = args.start_ns
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "windows.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["window", "from_ns", "to_ns", "mean_occupancy_words", "toggles"])
        begin = first_ns
        for row in rows:
            writer.writerow([row[0], round(begin), round(begin + row[1]), f"{row[2]:.1f}", round(row[3])])
            begin += row[1]
    window_from = first_ns + sum(row[1] for row in rows[:index])

    (_, nets), (_, next_nets) = dumps[index], dumps[index + 1]
    files = {block: [] for block in args.block}
    files[args.design] = []
    for name, (high, count) in nets.items():
        next_high, next_count = next_nets.get(name, (0.0, 0.0))
        density = (count - next_count) / length
        duty = (high - next_high) / length
        owner = args.design
        for block in args.block:
            if name.startswith(block + "."):
                owner = block
                name = name[len(block) + 1:]
                break
        files[owner].append(f"{{{name}}} {density:.6g} {duty:.4f}")

        # a block's own signals may be its pins, which the parent's nets join
        if owner != args.design and "." not in name:
            files[args.design].append(f"{{{owner}/{name}}} {density:.6g} {duty:.4f}")
    for owner, lines in files.items():
        (out / f"{owner}.act").write_text("\n".join(lines) + "\n")

    print(f"workload window {window_from:.0f} to {window_from + length:.0f} ns of "
          f"{first_ns:.0f} to {first_ns + sum(row[1] for row in rows):.0f} ns, "
          f"peak mean occupancy {occupancy:.1f} words over {len(rows)} windows")
    for owner, lines in files.items():
        print(f"{owner}: {len(lines)} signals of the simulation")


def run_summary(args):
    name = args.name
    results = {}
    notes = []
    for path in args.result:
        try:
            with open(path, newline="") as table:
                for row in csv.DictReader(line for line in table if not line.startswith("#")):
                    key = (row["level"], row["load"], row["rail"])
                    drop = float(row["drop_mv"])
                    if key not in results or drop > results[key][0]:
                        results[key] = (drop, row["instance"], float(row["power_mw"]))
        except (OSError, KeyError, ValueError) as error:
            fail(name, f"result unread: {error}")
        note = Path(path).with_suffix(".notes")
        if note.exists():
            notes += note.read_text().splitlines()

    missing = [f"{level} {load} {rail}" for level in LEVELS for load in LOADS for rail in RAILS
               if (level, load, rail) not in results]
    if missing:
        fail(name, "no result for " + ", ".join(missing))

    def percent(millivolts):
        return 100.0 * millivolts / (1000.0 * args.volts)

    rows = []
    for load in LOADS:
        for rail in RAILS:
            total = 0.0
            for level in LEVELS:
                drop, instance, power = results[(level, load, rail)]
                total += drop
                rows.append([level, instance, load, rail, f"{power:.2f}", f"{drop:.2f}", f"{percent(drop):.3f}",
                             f"{args.scale * drop:.2f}", f"{percent(args.scale * drop):.3f}"])
            rows.append(["sum", "", load, rail, "", f"{total:.2f}", f"{percent(total):.3f}",
                         f"{args.scale * total:.2f}", f"{percent(args.scale * total):.3f}"])

    header = ["level", "instance", "load", "rail", "power_mw", "drop_mv", "drop_pct",
              f"drop_mv_x{args.scale:g}", f"drop_pct_x{args.scale:g}"]
    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(header)
            writer.writerows(rows)
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for note in notes:
        print(note)
    print(f"sum: the top's worst cell pin and the worst partition's added, per rail and load; "
          f"{args.scale:g} times the load is {args.scale:g} times the drop, since the static grid is linear")

    # the static grid is linear, so the drop scales with the current
    over = []
    for rail in RAILS:
        sums = {load: sum(results[(level, load, rail)][0] for level in LEVELS) for load in LOADS}
        heavier = max(LOADS, key=lambda load: sums[load])
        scaled = percent(args.scale * sums[heavier])
        print(f"{rail}: heavier load {heavier}, {scaled:.3f}% at {args.scale:g} times, limit {args.limit:g}%")
        if scaled > args.limit:
            over.append(f"{rail} {heavier} {scaled:.2f}%")
    if over:
        fail(name, "over " + f"{args.limit:g}%: " + ", ".join(over))
    print(f"{name}: PASS")


def main():
    parser = argparse.ArgumentParser(description="workload activity and static IR-drop verdict")
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="window starts of the sustained workload, in ns")
    windows.add_argument("--log", required=True, help="log of the workload run")
    windows.add_argument("--window", type=float, required=True, help="window length in ns")

    activity = commands.add_parser("activity", help="activity files of the peak-occupancy window")
    activity.add_argument("--saif", nargs="+", required=True, help="dumps from each window start, in order")
    activity.add_argument("--start-ns", type=float, required=True)
    activity.add_argument("--scope", required=True, help="the design's instance in the dumps")
    activity.add_argument("--occupancy", required=True, help="register whose mean picks the window")
    activity.add_argument("--design", required=True)
    activity.add_argument("--block", action="append", default=[], help="hardened instance, in a file of its own")
    activity.add_argument("--out", required=True)

    summary = commands.add_parser("summary", help="drops of both levels, added per rail and load")
    summary.add_argument("--result", nargs="+", required=True)
    summary.add_argument("--volts", type=float, default=1.2)
    summary.add_argument("--scale", type=float, default=1.25)
    summary.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    summary.add_argument("--csv")
    summary.add_argument("--name", default="ir-drop")

    args = parser.parse_args()
    {"windows": run_windows, "activity": run_activity, "summary": run_summary}[args.command](args)


if __name__ == "__main__":
    main()

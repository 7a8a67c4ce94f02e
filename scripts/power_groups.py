#!/usr/bin/env python3
"""Where sign-off's workload power goes, by unit and group, and the saving of
a clock gate on each register group at its measured duty."""

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

import numpy


def fail(text):
    sys.exit(f"power_groups: FAIL ({text})")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# sign-off outputs of one level

def read_instances(path):
    rows = {}
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        fail(f"{path} is not a table of instance power")
    for line in lines[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def read_netlist(path, known):
    cells, pins = {}, {}
    for cell, name, body in INSTANCE.findall(need(path).read_text()):
        name = name.lstrip("\\")
        if name not in known:
            continue
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body)}
    # fill and antenna cells are physical only
    for name in known.keys() - cells.keys():
        if not re.match(r"sg13g2_(fill|decap|antenna)", known[name][0]):
            fail(f"{name} of the power table is not in {path}")
        cells[name], pins[name] = known[name][0], {}
    return cells, pins


def read_activity(path):
    found = {}
    for name, rate, high in re.findall(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', need(path).read_text(), re.M):
        found[name.replace("\\", "")] = (float(rate), float(high))
    return found


def is_sequential(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_") or cell == "rdo_partition"


class Level:
    def __init__(self, name, folder, block_mw):
        self.name = name
        folder = Path(folder)
        self.report = json.loads(need(folder / "report.json").read_text())["figures"]
        self.rows = read_instances(folder / "power" / "instances.tsv")
        self.cells, self.pins = read_netlist(folder / "layout" / "final.v", self.rows)
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        log = need(folder / "power" / "clocks.log").read_text()
        self.signoff_group = {}
        for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
            self.signoff_group[name] = group
        self.power = {name: row[4] for name, row in self.rows.items()}
        for name, cell in self.cells.items():
            if cell == "rdo_partition":
                self.power[name] += block_mw / 1e3
        self.connect()
        self.classify()

    def connect(self):
        self.driver, self.sinks = {}, collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and not is_macro(self.cells[name]):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    # A net carries a clock from a clock port through every cell that is not
    # a register or a macro, as the timer propagates it.
    def classify(self):
        ports = [net for net in ("clk", "apb_pclk") if net in self.sinks]
        clock_nets, frontier, clock_cells = set(ports), list(ports), set()
        while frontier:
            net = frontier.pop()
            for name, pin in self.sinks[net]:
                cell = self.cells[name]
                if is_sequential(cell) or is_macro(cell) or (cell.startswith("sg13g2_slgcp") and pin != "CLK"):
                    continue
                if not any(out in OUTPUTS for out in self.pins[name]):
                    continue
                for out, out_net in self.pins[name].items():
                    if out in OUTPUTS and out_net not in clock_nets:
                        clock_nets.add(out_net)
                        frontier.append(out_net)
                clock_cells.add(name)
        self.clock_nets = clock_nets
        self.group = {}
        for name, cell in self.cells.items():
            if name in clock_cells:
                self.group[name] = "clock"
            elif is_macro(cell):
                self.group[name] = "macro"
            elif is_sequential(cell):
                self.group[name] = "sequential"
            else:
                self.group[name] = "combinational"

    def unit_of_name(self, name):
        if re.match(r"(clkbuf|clkload|htree|cts)", name):
            return "clock tree"
        if re.match(r"(input|output|fe_buffer|scan_in_buffer|scan_out_buffer)\d*", name):
            return "band and port buffers"
        if match := re.match(r"(g_column\[\d+\]\.u_\w+|u_\w+)\.", name):
            return match[1]
        if self.cells[name] == "rdo_partition":
            return name
        if is_sequential(self.cells[name]) and "$_" in name:
            return "port registers"
        return None

    # Cells that synthesis and the flow named on their own go with the unit
    # whose named cells their outputs reach first.
    def units(self):
        unit = {name: self.unit_of_name(name) for name in self.cells}
        for name in self.cells:
            if unit[name] is not None:
                continue
            if not any(pin in OUTPUTS for pin in self.pins[name]):
                unit[name] = "fill, antenna and ties" if not self.pins[name] else None
            if unit[name] is None:
                unit[name] = self.reach(name, unit) or "band and port buffers"
        return unit

    def reach(self, start, unit):
        seen, level = {start}, [start]
        for _ in range(8):
            found, following = collections.Counter(), []
            for name in level:
                for pin, net in self.pins[name].items():
                    if pin not in OUTPUTS:
                        continue
                    for sink, _ in self.sinks.get(net, []):
                        if unit.get(sink) and self.unit_of_name(sink):
                            found[unit[sink]] += 1
                        elif sink not in seen:
                            seen.add(sink)
                            following.append(sink)
            if found:
                return found.most_common(1)[0][0]
            level = following
        return None

    def clock_pin_net(self, name):
        return self.pins[name].get("CLK")


# clock-only power of the flops, fitted over the level's flops on the full clock

def fit_hold(level):
    rows, names = [], []
    for name, cell in level.cells.items():
        if not is_sequential(cell):
            continue
        clock = level.activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        q_rate, q_high = level.activity.get(f"{name}.Q", (0.0, 0.0))
        d_rate, d_high = level.activity.get(f"{name}.D", (0.0, 0.0))
        names.append(name)
        rows.append((cell, clock, q_rate, q_high, d_rate, d_high, level.rows[name][1]))
    full = max(row[1] for row in rows)
    fits, hold = {}, {}
    for cell in sorted({row[0] for row in rows}):
        chosen = [(name, row) for name, row in zip(names, rows) if row[0] == cell and row[1] > 0.99 * full]
        if len(chosen) < 20:
            continue
        a = numpy.array([[1.0, row[3], row[2] / full] for _, row in chosen])
        b = numpy.array([row[6] for _, row in chosen])
        coef, *_ = numpy.linalg.lstsq(a, b, rcond=None)
        residual = b - a @ coef
        fits[cell] = {"flops": len(chosen), "coef": coef, "r2": 1 - residual.var() / b.var(),
                      "rms_uw": float(numpy.sqrt((residual ** 2).mean()) * 1e6)}
        for name, row in chosen:
            hold[name] = min(row[6], max(0.0, coef[0] + coef[1] * row[3]))
    for name, row in zip(names, rows):
        if name not in hold:
            hold[name] = row[6] * (row[1] / full if full else 0.0)
    return fits, hold


# duty of each monitor bit, by its scope

def read_duty(path, log, window):
    text = need(log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the duty run did not pass, see {log}")
    seen = [int(re.search(rf"^FIGURE workload_{edge}_ns (\d+)$", text, re.M)[1]) for edge in ("start", "end")
            if re.search(rf"^FIGURE workload_{edge}_ns (\d+)$", text, re.M)]
    if seen != list(window):
        fail(f"the duty run's workload window {seen} is not the counted window {list(window)}")
    duty = {}
    for line in need(path).read_text().splitlines():
        scope, key, index, run_loads, run_cycles, window_loads, window_cycles = line.split()
        scope = scope.rsplit(".", 1)[0]
        duty[(scope, key, int(index))] = {"run": int(run_loads) / int(run_cycles),
                                          "workload": int(window_loads) / int(window_cycles),
                                          "run_cycles": int(run_cycles), "window_cycles": int(window_cycles)}
    if not duty:
        fail(f"{path} holds no duty")
    return duty


def expand(group):
    columns = range(group.get("columns", 1))
    indices = [group["index"]] if "index" in group else range(group.get("count", 1))
    for c in columns:
        for i in indices:
            yield c, i, group["scope"].format(c=c), re.compile(group["flops"].format(c=c, i=i))


def gate_power(top):
    """mW of a held and of an always open sg13g2_slgcp_1 on the core clock."""
    held = [top.rows[name][4] for name in top.rows if re.fullmatch(r"u_event_buffer\.g_slot\[\d\]\.u_load_gate\.u_cell", name)
            and top.activity.get(f"{name}.GATE", (1, 1))[0] == 0]
    open_ = [top.rows[name][4] for name in top.rows if re.fullmatch(r"u_scan_clocks\.u_gate_(top|partition\d)\.u_cell", name)]
    if not held or not open_:
        fail("no held slot gate or open scan clock gate in the top's power table")
    return sum(held) / len(held) * 1e3, sum(open_) / len(open_) * 1e3


def group_rows(level, config, groups, duty, hold, gate):
    held_mw, open_mw = gate
    leaf_sinks = collections.Counter()
    for name in level.cells:
        net = level.pins[name].get("CLK") or level.pins[name].get("A_CLK")
        if net in level.driver:
            leaf_sinks[level.driver[net][0]] += 1
    copies = config["copies"]
    window = config["window"]
    taken = set()
    out = []
    for group in groups:
        gates = []
        for c, i, scope, pattern in expand(group):
            flops = [name for name in level.cells if pattern.match(name) and is_sequential(level.cells[name])]
            if not flops:
                fail(f"group '{group['name']}' matches no flop of {level.name} ({pattern.pattern})")
            if taken & set(flops):
                fail(f"group '{group['name']}' takes flops of another group")
            taken |= set(flops)
            key = (f"{config['scope']}.{scope}", group["key"], i)
            if key not in duty:
                fail(f"no duty for {' '.join(map(str, key))}")
            shares = collections.Counter(level.driver[level.pins[name]["CLK"]][0] for name in flops
                                         if level.pins[name].get("CLK") in level.driver)
            leaf_mw = sum(level.power[buffer] * 1e3 * count / leaf_sinks[buffer] for buffer, count in shares.items())
            flop_mw = sum(level.power[name] for name in flops) * 1e3
            hold_mw = sum(hold[name] for name in flops) * 1e3
            value = duty[key][window]
            others = [duty[(f"{copy}.{scope}", group["key"], i)]["workload"] for copy in copies
                      if (f"{copy}.{scope}", group["key"], i) in duty]
            if group["kind"] == "gated":
                saving = 0.0
            else:
                saving = (hold_mw + leaf_mw) * (1 - value) - (held_mw + value * (open_mw - held_mw))
            gates.append({"flops": len(flops), "flop_mw": flop_mw, "hold_mw": hold_mw, "leaf_mw": leaf_mw,
                          "duty": value, "workload": sum(others) / len(others), "saving": saving,
                          "where": (c, i), "buffers": len(shares)})
        out.append((group, gates))
    return out


def table(header, rows, widths=None):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(item.ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n\n"


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off folder of the partition")
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--duty", required=True, help="the duty monitor's counts")
    parser.add_argument("--duty-log", required=True, help="log of the duty run")
    parser.add_argument("--window", nargs=2, type=int, required=True, metavar=("FROM_NS", "TO_NS"))
    parser.add_argument("--target-mw", type=float, required=True)
    parser.add_argument("--command", default="", help="the command to name under each table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = tomllib.loads(need(args.groups).read_text())
    duty = read_duty(args.duty, args.duty_log, args.window)
    partition = Level("rdo_partition", args.partition, 0.0)
    top = Level("rdo_top", args.top, partition.report["power_mw"])
    levels = {"rdo_partition": partition, "rdo_top": top}
    gate = gate_power(top)
    made = f"Made by ``{args.command}``.\n" if args.command else ""
    text = []

    # power by unit and group, against sign-off's figures
    for level in levels.values():
        unit = level.units()
        sums = collections.defaultdict(lambda: collections.Counter())
        for name, watts in level.power.items():
            sums[unit[name]][level.group[name]] += watts * 1e3
        kinds = ["sequential", "clock", "combinational", "macro"]
        rows = []
        for name in sorted(sums, key=lambda name: -sum(sums[name].values())):
            rows.append([name] + [mw(sums[name][kind]) for kind in kinds] + [mw(sum(sums[name].values()))])
        totals = collections.Counter()
        for counts in sums.values():
            totals.update(counts)
        rows.append(["sum"] + [mw(totals[kind]) for kind in kinds] + [mw(sum(totals.values()))])
        figures = [level.report[f"{kind}_power_mw"] for kind in kinds] + [level.report["power_mw"]]
        rows.append(["sign-off"] + [mw(value) for value in figures])
        rows.append(["difference"] + [f"{sum_ - figure:+.3f}" for sum_, figure in
                                      zip([totals[kind] for kind in kinds] + [sum(totals.values())], figures)])
        differing = [name for name in level.cells if level.signoff_group.get(name, "combinational")
                     != level.group[name] and not (level.group[name] == "macro")]
        text.append(f"{level.name}: power by unit and group (mW)\n\n")
        text.append(table(["unit", "sequential", "clock network", "combinational", "macro", "total"], rows))
        text.append(f"{len(differing)} of {len(level.cells)} instances are grouped otherwise than in sign-off's "
                    f"clock and register lists" + (f", e.g. {differing[0]} ({level.cells[differing[0]]}, "
                                                   f"{level.group[differing[0]]} here, "
                                                   f"{level.signoff_group.get(differing[0], 'combinational')} "
                                                   f"in sign-off)" if differing else "") + ".\n" + made + "\n")
        if abs(sum(totals.values()) - level.report["power_mw"]) > 0.01:
            fail(f"{level.name}: the instances sum to {sum(totals.values()):.3f} mW, sign-off reads "
                 f"{level.report['power_mw']:.3f} mW")

    # clock-only share of the flops' internal power
    holds, rows = {}, []
    for level in levels.values():
        fits, holds[level.name] = fit_hold(level)
        for cell, fit in fits.items():
            c = fit["coef"] * 1e6
            rows.append([level.name, cell, fit["flops"], f"{c[0]:.3f}", f"{c[1]:+.3f}", f"{c[2]:.3f}",
                         f"{fit['r2']:.3f}", f"{fit['rms_uw']:.3f}"])
    text.append("Flop internal power (uW) fitted as held + q_high * (fraction of time Q is high) "
                "+ q_toggle * (Q toggles a cycle), over the flops on the full core clock\n\n")
    text.append(table(["level", "cell", "flops", "held", "q_high", "q_toggle", "R2", "rms"], rows))
    text.append(made + "\n")

    # groups
    result = {name: group_rows(level, config["levels"][name], [g for g in config["group"] if g["level"] == name],
                               duty, holds[name], gate) for name, level in levels.items()}
    held_mw, open_mw = gate
    text.append(f"Gate cost: {held_mw * 1e3:.2f} uW held, {open_mw * 1e3:.2f} uW open every cycle.\n\n")
    rows, sums = [], collections.Counter()
    for name, groups in result.items():
        for group, gates in groups:
            flops = sum(item["flops"] for item in gates)
            flop_mw = sum(item["flop_mw"] for item in gates)
            hold_mw = sum(item["hold_mw"] for item in gates)
            leaf_mw = sum(item["leaf_mw"] for item in gates)
            saving = sum(item["saving"] for item in gates)
            weighted = sum(item["duty"] * item["flops"] for item in gates) / flops
            workload = sum(item["workload"] * item["flops"] for item in gates) / flops
            sums[(name, group["candidate"])] += saving
            rows.append([name, group["name"], group["kind"], flops, len(gates), mw(flop_mw), mw(hold_mw), mw(leaf_mw),
                         f"{100 * weighted:.2f}", f"{100 * workload:.2f}", mw(saving),
                         "yes" if group["candidate"] else "no"])
    text.append("Register groups (mW a copy of the level; duty in % of core cycles)\n\n")
    text.append(table(["level", "group", "condition", "flops", "gates", "flops' power", "clock-only", "leaf buffers",
                       "duty", "duty in window", "saving", "candidate"], rows))
    text.append(made + "\n")

    counters = [item for group, gates in result["rdo_partition"] for item in gates if group["key"] == "counter"]
    rows = []
    for c in range(4):
        line = [item for item in counters if item["where"][0] == c]
        rows.append([c] + [f"{100 * item['duty']:.2f}" for item in sorted(line, key=lambda item: item["where"][1])])
    text.append("Pixel counter duty in u_partition0 over the whole run (%), column by counter\n\n")
    text.append(table(["column"] + [str(r) for r in range(16)], rows))
    mean = sum(item["duty"] for item in counters) / len(counters)
    mean_window = sum(item["workload"] for item in counters) / len(counters)
    text.append(f"Mean {100 * mean:.2f} % (u_partition0, whole run), {100 * mean_window:.2f} % "
                f"(four partitions, workload window); lowest {100 * min(i['duty'] for i in counters):.2f} %, "
                f"highest {100 * max(i['duty'] for i in counters):.2f} %.\n" + made + "\n")

    partition_candidates = sums[("rdo_partition", True)]
    partition_others = sums[("rdo_partition", False)]
    top_candidates = sums[("rdo_top", True)]
    top_others = sums[("rdo_top", False)]
    block = top.report["power_mw"]
    rows = [
        ["partition, a copy", mw(partition_candidates), mw(partition_others)],
        ["four partitions", mw(4 * partition_candidates), mw(4 * partition_others)],
        ["top", mw(top_candidates), mw(top_others)],
        ["block", mw(4 * partition_candidates + top_candidates), mw(4 * partition_others + top_others)],
        ["block power with these gates", mw(block - 4 * partition_candidates - top_candidates),
         mw(block - 4 * (partition_candidates + partition_others) - top_candidates - top_others)],
    ]
    text.append(f"Estimated saving (mW) against the block's {block:.2f} mW and the target of "
                f"{args.target_mw:.2f} mW ({block - args.target_mw:.2f} mW to save)\n\n")
    text.append(table(["", "candidate groups", "other groups"], rows))
    text.append("The last row's second figure has the gates of both kinds.\n")
    text.append(made)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(text))
    print(f"power_groups: candidates save {4 * partition_candidates + top_candidates:.2f} mW, with the other groups "
          f"{4 * (partition_candidates + partition_others) + top_candidates + top_others:.2f} mW; "
          f"{block - args.target_mw:.2f} mW needed")


if __name__ == "__main__":
    main()

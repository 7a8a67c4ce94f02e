#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the hand-off's numbers against the reference pins of the design's own
# constraints: equal on inputs, and never more optimistic on outputs, where
# sign-off takes a reconvergence credit that a number cannot carry
TOLERANCE_NS = 0.005
ERROR = re.compile(r"^(\[ERROR|Error|Signal \d+ received)")
SPEF_WARNING = re.compile(r"^Warning \d+: \S+\.spef line \d+, (.*)$")
ROUTE_GROUP = re.compile(r"^route group (\w+): (\d+) of (\d+) pin shapes reached$")
ROUTE_ANTENNAS = re.compile(r"^route antennas: (\d+) routed, (\d+) cured$")
ROUTER_UNVALUED = re.compile(r"^\[WARNING ANT-9312\] (\d+) input pins")


def session(path, done):
    """Lines of a session's log, or the reason that it does not count."""
    if not path.exists():
        return None, f"{path.name}: no log"
    lines = path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if ERROR.match(line)]
    if errors:
        return None, f"{path.name}: {errors[0]}"
    if done not in lines:
        return None, f"{path.name}: did not finish"
    return lines, None


def macro_rows(directory, corners, problems):
    rows = {}
    for corner in corners:
        lines, problem = session(directory / f"macro_{corner}.log", f"macro readback {corner}: done")
        if problem:
            problems.append(problem)
            continue
        abstract = next(line for line in lines if line.startswith("abstract: "))
        taps = dict(re.findall(r"(VDD|VSS) (\d+)", abstract))
        if len(taps) != 2 or "0" in taps.values():
            problems.append(f"macro {corner}: supply taps missing in the abstract ({abstract})")
        fields = next(line for line in lines if line.startswith("corner,")).split(",")
        rows[corner] = dict(zip(fields[2::2], (float(value) for value in fields[3::2])))
        rows[corner]["abstract"] = abstract
    order = [corner for corner in ("fast", "typ", "slow") if corner in rows]
    delays = [rows[corner]["clock_to_ser_data"] for corner in order]
    if len(order) == 3 and not delays[0] < delays[1] < delays[2]:
        problems.append("clock to ser_data of the models is not fast < typ < slow: "
                        + ", ".join(f"{corner} {delay:.3f}" for corner, delay in zip(order, delays)))
    return rows


def slack_table(lines):
    table = {}
    for line in lines:
        if line.startswith("slack,"):
            _, side, delay, clock, value = line.split(",")
            table[(side, delay, clock)] = float(value)
        elif line.startswith("worst,"):
            table["worst"] = tuple(float(value) for value in line.split(",")[1:])
    return table


def sdc_rows(directory, levels, modes, corners, problems):
    rows = []
    for level in levels:
        for mode in modes:
            for corner in corners:
                name = f"{level}_{mode}_{corner}"
                logs = {}
                for kind in ("handoff", "design"):
                    lines, problem = session(directory / f"sdc_{name}_{kind}.log",
                                             f"sdc readback {level} {mode} {corner} ({kind}): done")
                    if problem:
                        problems.append(problem)
                    logs[kind] = lines
                if None in logs.values():
                    continue
                setup = {kind: sorted(line for line in lines if line.startswith("check_setup|"))
                         for kind, lines in logs.items()}
                if setup["handoff"] != setup["design"]:
                    extra = sorted(set(setup["handoff"]) - set(setup["design"]))
                    problems.append(f"{name}: check_setup differs from the design's constraints "
                                    f"({(extra or setup['design'])[0].split('|', 1)[1]})")
                handoff, design = slack_table(logs["handoff"]), slack_table(logs["design"])
                if set(handoff) != set(design):
                    problems.append(f"{name}: port paths differ ({sorted(map(str, set(handoff) ^ set(design)))[0]})")
                    continue
                inputs = [handoff[key] - design[key] for key in handoff if key != "worst" and key[0] == "input"]
                pessimism = [design[key] - handoff[key] for key in handoff if key != "worst" and key[0] == "output"]
                if inputs and max(map(abs, inputs)) > TOLERANCE_NS:
                    problems.append(f"{name}: input slack off by {max(map(abs, inputs)):.3f} ns")
                if pessimism and min(pessimism) < -TOLERANCE_NS:
                    problems.append(f"{name}: output slack {-min(pessimism):.3f} ns more optimistic")
                rows.append((level, mode, corner, *handoff["worst"], max(map(abs, inputs), default=0.0),
                             min(pessimism, default=0.0), max(pessimism, default=0.0),
                             "clean" if not setup["handoff"] else
                             "; ".join(line.split("|", 1)[1] for line in setup["handoff"] if "Warning" in line)))
    return rows


def netlist_rows(directory, levels, problems):
    """Each netlist against its database, and each level's parasitics read on its timing netlist."""
    rows = []
    for level in levels:
        for kind in ("v", "lvs.v"):
            path = directory / f"netlist_{level}_{kind}.log"
            lines = path.read_text(errors="replace").splitlines() if path.exists() else []
            prefix = f"netlist {level}.{kind}: "
            verdict = next((line[len(prefix):] for line in lines if line.startswith(prefix)), "")
            result, _, reason = verdict.partition(" (")
            if result not in ("PASS", "FAIL") or not reason.endswith(")"):
                problems.append(f"{path.name}: no verdict")
            elif result == "FAIL":
                problems.append(f"{level}.{kind}: {reason[:-1]}")
            else:
                rows.append(f"{level}.{kind}: {reason[:-1]}")
        lines, problem = session(directory / f"spef_{level}.log",
                                 f"spef readback {level} ({level}.spef on {level}.v): done")
        if problem:
            problems.append(problem)
            continue
        unmatched = [line for line in lines if SPEF_WARNING.match(line)]
        if unmatched:
            problems.append(f"{level}.spef on {level}.v: nets or pins unmatched: {len(unmatched)} "
                            f"({SPEF_WARNING.match(unmatched[0]).group(1)})")
        else:
            rows.append(f"{level}.spef on {level}.v: every net and pin matched")
    return rows


def zero_area_inputs(lef):
    """Inputs to which the abstract gives a gate area of zero and no diffusion."""
    count, pin, direction, areas = 0, None, None, []
    for line in Path(lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin, direction, areas = words[1], None, []
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif pin and words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
            areas.append(float(words[1]))
        elif pin and words == ["END", pin]:
            count += direction == "INPUT" and bool(areas) and not any(areas)
            pin = None
    return count


def route_rows(directory, lef, problems):
    lines, problem = session(directory / "logs" / "route.log", "route readback: done")
    if problem:
        problems.append(problem)
        return []
    rows = [line[len("route "):] for line in lines if line.startswith("route ") and "readback" not in line]
    groups = {match.group(1): (int(match.group(2)), int(match.group(3)))
              for match in map(ROUTE_GROUP.match, lines) if match}
    for group in ("north", "south", "supply"):
        reached, wanted = groups.get(group, (0, 0))
        if wanted == 0:
            problems.append(f"route: no pin of the {group} group on a net")
    unreached = [line.split(": ", 1)[1] for line in lines if line.startswith("route unreached: ")]
    if unreached:
        problems.append(f"route: pins not reached: {len(unreached)} ({', '.join(unreached[:3])})")
    figures = {}
    for name in ("drc", "wiring faults"):
        line = next((line for line in lines if line.startswith(f"route {name}: ")), None)
        if line is None:
            problems.append(f"route: no {name} count")
        else:
            figures[name] = int(line.split(": ")[1])
    antennas = next((ROUTE_ANTENNAS.match(line) for line in lines if ROUTE_ANTENNAS.match(line)), None)
    if antennas is None:
        problems.append("route: no antenna count")
    left = int(antennas.group(2)) if antennas else 0
    # the router cures antennas only on a route that closes, so what is left
    # on one that does not belongs to its DRC violations
    if figures.get("drc"):
        report = (directory / "route_check_drc.rpt").read_text().splitlines()
        first = " ".join(line.strip() for line in report[:3])
        problems.append(f"route: DRC violations: {figures['drc']} ({first})"
                        + (f", and {left} antenna violations left uncured on that route" if left else ""))
    elif left:
        problems.append(f"route: antenna violations left after the cure: {left}")
    if figures.get("wiring faults"):
        problems.append(f"route: wiring faults: {figures['wiring faults']}")
    # the router names the pins that it counts as no gate; they must be
    # exactly the inputs that the abstract gives a zero area
    without = next((int(match.group(1)) for match in map(ROUTER_UNVALUED.match, lines) if match), 0)
    expected = zero_area_inputs(lef)
    rows.append(f"pins that the router finds without antenna areas: {without}, "
                f"inputs with a zero area in the abstract: {expected}")
    if without != expected:
        problems.append(f"route: the router finds {without} pins without antenna areas, the abstract "
                        f"gives {expected} a zero area")
    return rows


def main():
    parser = argparse.ArgumentParser(description="verdict of the hand-off's readback")
    parser.add_argument("--dir", required=True, help="folder of the readback logs")
    parser.add_argument("--macro-corners", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="levels whose constraints were read back")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--netlist-levels", nargs="*", default=[], help="levels whose netlists were read back")
    parser.add_argument("--route", action="store_true", help="the test top was routed")
    parser.add_argument("--lef", help="the abstract that the routed test top read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directory = Path(args.dir)
    problems = []
    macros = macro_rows(directory, args.macro_corners, problems)
    sdcs = sdc_rows(directory, args.levels, args.modes, args.corners, problems)
    netlists = netlist_rows(directory, args.netlist_levels, problems)
    routes = route_rows(directory, args.lef, problems) if args.route else []

    text = []
    if macros:
        text.append(next(iter(macros.values()))["abstract"])
    text.append("test top with the block as a macro, slack in ns")
    text.append(f"{'corner':8} {'clk to ser_data':>15} {'ser_data setup':>14} {'fcmd_sync setup':>15} "
                f"{'fcmd_sync hold':>14} {'worst setup':>11} {'worst hold':>10}")
    for corner, row in macros.items():
        text.append(f"{corner:8} {row['clock_to_ser_data']:15.3f} {row['ser_data_setup']:14.3f} "
                    f"{row['fcmd_sync_setup']:15.3f} {row['fcmd_sync_hold']:14.3f} {row['worst_setup']:11.3f} "
                    f"{row['worst_hold']:10.3f}")
    text.append("")
    text.append("constraints on the netlist and parasitics; input and output columns are against the design's "
                "own constraints: largest input difference, least and most output pessimism")
    text.append(f"{'level':14} {'mode':8} {'corner':6} {'setup':>7} {'hold':>7} {'inputs':>7} {'least':>7} "
                f"{'most':>7}  check_setup")
    for level, mode, corner, setup, hold, inputs, least, most, check in sdcs:
        text.append(f"{level:14} {mode:8} {corner:6} {setup:7.3f} {hold:7.3f} {inputs:7.3f} {least:7.3f} "
                    f"{most:7.3f}  {check}")
    if netlists:
        text.append("")
        text.append("netlists against their databases, and parasitics on the timing netlists")
        text.extend(netlists)
    if routes:
        text.append("")
        text.append("test top routed with the block as a macro")
        text.extend(routes)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for problem in problems:
        print(f"handoff-readback problem: {problem}")
    if problems:
        print(f"handoff-readback: FAIL ({len(problems)} problems: {'; '.join(problems[:6])})")
        sys.exit(1)
    print(f"handoff-readback: PASS ({len(macros)} macro sessions, {len(sdcs)} constraint pairs, "
          f"{2 * len(args.netlist_levels)} netlists, {'a routed test top' if args.route else 'no route'})")


if __name__ == "__main__":
    main()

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


def main():
    parser = argparse.ArgumentParser(description="verdict of the hand-off's readback")
    parser.add_argument("--dir", required=True, help="folder of the readback logs")
    parser.add_argument("--macro-corners", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", required=True, help="levels whose constraints were read back")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directory = Path(args.dir)
    problems = []
    macros = macro_rows(directory, args.macro_corners, problems)
    sdcs = sdc_rows(directory, args.levels, args.modes, args.corners, problems)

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
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    if problems:
        print(f"handoff-readback: FAIL ({len(problems)} problems: {'; '.join(problems[:5])})")
        sys.exit(1)
    print(f"handoff-readback: PASS ({len(macros)} macro sessions, {len(sdcs)} constraint pairs)")


if __name__ == "__main__":
    main()

import argparse
import csv
import os
import re
import sys

NAME = "fill-timing"
FIELDS = ["level", "state", "mode", "corner", "setup_wns", "setup_tns", "setup_count",
          "hold_wns", "hold_count", "cap_pf", "unannotated"]
AFTER = ("fill", "grounded")


def read_extraction(path):
    found = {"totals": {}, "layers": [], "nets": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "total":
                found["totals"][fields[1]] = float(fields[2])
            elif fields[0] == "die":
                found["die"] = float(fields[1])
            elif fields[0] == "layer":
                found["layers"].append((fields[1], int(fields[2]), float(fields[3]), float(fields[4])))
            elif fields[0] == "net":
                found["nets"].append((fields[1], *(float(value) for value in fields[2:5])))
    return found


def read_density(path):
    densities = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                fields = re.split(r"\s{2,}", line.strip())
                if re.match(r"^(Metal|TopMetal)\d$", fields[0]) and len(fields) == 9:
                    densities[fields[0]] = (fields[1], fields[3], fields[8])
    return densities


def read_signoff(path, name):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["name"] == name and row["figure"] in ("setup_slack_ns", "hold_slack_ns"):
                figures[row["figure"]] = float(row["value"])
    return figures


def main():
    parser = argparse.ArgumentParser(description="slack and capacitance before and after metal fill")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--states", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off record")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="LEVEL=NAME")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ns of the slack before fill from sign-off's")
    args = parser.parse_args()

    problems = []
    signoff_names = dict(item.split("=", 1) for item in args.signoff_name)
    rows = {}
    rows_path = os.path.join(args.dir, "rows.csv")
    if os.path.isfile(rows_path):
        with open(rows_path) as handle:
            for fields in csv.reader(handle):
                row = dict(zip(FIELDS, fields[1:]))
                rows[(row["level"], row["state"], row["mode"], row["corner"])] = row

    for level in args.levels:
        verdict_path = os.path.join(args.dir, level, "verdict.txt")
        verdict = open(verdict_path).read().strip() if os.path.isfile(verdict_path) else ""
        if not verdict.endswith(": PASS"):
            problems.append(f"{level}: {verdict or 'no extraction verdict'}")
            continue

        # capacitance and fill
        extraction = read_extraction(os.path.join(args.dir, level, "extraction.txt"))
        totals = extraction["totals"]
        print(f"{level}: capacitance over all extracted nets")
        for state in args.states:
            added = totals[state] - totals["before"]
            print(f"  {state:<9} {totals[state]:10.3f} pF  {added:+8.3f} pF  {100 * added / totals['before']:+6.2f}%")
        print(f"  largest increases (fF: before, fill, grounded):")
        for net, before, fill, grounded in extraction["nets"][:5]:
            print(f"    {net}  {before:.2f}  {fill:.2f} ({fill - before:+.2f})  {grounded:.2f} ({grounded - before:+.2f})")
        densities = read_density(os.path.join(args.dir, "density", f"{level}.txt"))
        print(f"  fill on a die of {extraction['die']:.0f} um2 (density with fill, from the kit's rules):")
        for layer, count, area, share in extraction["layers"]:
            density, lowest, judged = densities.get(layer, ("-", "-", "not measured"))
            judged = "under the kit's minimum" if judged == "needs fill" else judged
            print(f"    {layer:<10} {count:7d} shapes  {area:10.0f} um2  {share:5.2f}% of the die  "
                  f"density {density}, lowest window {lowest} ({judged})")

    # timing
    table = []
    missing = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                found = [rows.get((level, state, mode, corner)) for state in args.states]
                if None in found:
                    missing += [f"{level}/{state}/{mode}/{corner}" for state, row in zip(args.states, found) if row is None]
                    continue
                for state, row in zip(args.states, found):
                    if int(row["unannotated"]):
                        problems.append(f"{level}/{state}/{mode}/{corner}: {row['unannotated']} loaded nets without parasitics")
                table.append((level, mode, corner, found))
    if missing:
        problems.append(f"{len(missing)} timing sessions did not finish: {' '.join(missing[:6])}")

    columns = "".join(f"{state:>9}" for state in args.states)
    width = 9 * len(args.states)
    print()
    print(f"{'level':<14} {'mode':<8} {'corner':<6} {'setup WNS (ns)':>{width}} {'hold WNS (ns)':>{width}} "
          f"{'capacitance (pF)':>{width}}")
    print(f"{'':<14} {'':<8} {'':<6} {columns} {columns} {columns}")
    print("(capacitance: the total over the extracted nets, scaled to the corner as timed)")
    with open(os.path.join(args.dir, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "corner"] + [f"setup_{state}_ns" for state in args.states]
                        + [f"hold_{state}_ns" for state in args.states] + [f"cap_{state}_pf" for state in args.states])
        for level, mode, corner, found in table:
            setup = [float(row["setup_wns"]) for row in found]
            hold = [float(row["hold_wns"]) for row in found]
            caps = [float(row["cap_pf"]) for row in found]
            writer.writerow([level, mode, corner] + setup + hold + caps)
            print(f"{level:<14} {mode:<8} {corner:<6} " + "".join(f"{value:+9.3f}" for value in setup) + " "
                  + "".join(f"{value:+9.3f}" for value in hold) + " " + "".join(f"{value:9.3f}" for value in caps))
            for state, row in zip(args.states, found):
                if state in AFTER and min(float(row["setup_wns"]), float(row["hold_wns"])) < 0:
                    problems.append(f"{level}/{mode}/{corner}: negative slack after fill ({state})")

    # before fill against sign-off, worst over modes and corners
    print()
    worst_after = {}
    for level in args.levels:
        level_rows = [found for name, _, _, found in table if name == level]
        if not level_rows:
            continue
        index = {state: number for number, state in enumerate(args.states)}
        worst = {state: (min(float(found[index[state]]["setup_wns"]) for found in level_rows),
                         min(float(found[index[state]]["hold_wns"]) for found in level_rows)) for state in args.states}
        worst_after[level] = worst
        name = signoff_names.get(level, level)
        signoff = read_signoff(args.signoff, name)
        if "setup_slack_ns" not in signoff or "hold_slack_ns" not in signoff:
            problems.append(f"{level}: no slack of {name} in {args.signoff}")
            continue
        setup_off = worst["before"][0] - signoff["setup_slack_ns"]
        hold_off = worst["before"][1] - signoff["hold_slack_ns"]
        print(f"{level}: before fill setup {worst['before'][0]:+.3f} ns, hold {worst['before'][1]:+.3f} ns; "
              f"sign-off ({name}) setup {signoff['setup_slack_ns']:+.3f} ns, hold {signoff['hold_slack_ns']:+.3f} ns; "
              f"off by {setup_off:+.3f} and {hold_off:+.3f} ns")
        if max(abs(setup_off), abs(hold_off)) > args.tolerance:
            problems.append(f"{level}: slack before fill more than {args.tolerance} ns from sign-off's")
        for state in args.states[1:]:
            print(f"{level}: {state}: setup {worst[state][0]:+.3f} ns ({worst[state][0] - worst['before'][0]:+.3f}), "
                  f"hold {worst[state][1]:+.3f} ns ({worst[state][1] - worst['before'][1]:+.3f})")

    print(f"table: {os.path.join(args.dir, 'summary.csv')}")
    if problems:
        print(f"{NAME}: FAIL ({'; '.join(problems)})")
        sys.exit(1)
    figures = ", ".join(f"{level} setup {worst['fill'][0]:+.3f} ns, hold {worst['fill'][1]:+.3f} ns"
                        for level, worst in worst_after.items())
    print(f"{NAME}: PASS (after fill: {figures})")


if __name__ == "__main__":
    main()

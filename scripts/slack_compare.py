#!/usr/bin/env python3
"""Flow's and sign-off's worst setup and hold by level, mode and corner."""

import argparse
import csv
import json
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="CSV rows level,mode,corner,setup,hold")
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    reports = {}
    for item in options.signoff:
        level, path = item.split("=", 1)
        try:
            with open(path) as handle:
                reports[level] = json.load(handle)["figures"]
        except (OSError, KeyError, ValueError) as error:
            sys.exit(f"flow-slack: FAIL (no sign-off figures for {level} in {path}: {error})")

    rows = []
    for path in options.flow:
        with open(path) as handle:
            for level, mode, corner, setup, hold in csv.reader(handle):
                figures = reports.get(level)
                if figures is None:
                    sys.exit(f"flow-slack: FAIL (no sign-off report for {level})")
                keys = [f"{kind}_slack_{mode}_{CORNERS[corner]}_ns" for kind in ("setup", "hold")]
                missing = [key for key in keys if key not in figures]
                if missing:
                    sys.exit(f"flow-slack: FAIL (sign-off of {level} has no {', '.join(missing)})")
                rows.append((level, mode, corner, float(setup), figures[keys[0]], float(hold), figures[keys[1]]))

    order = {"func": 0, "shift": 1, "capture": 2}
    rows.sort(key=lambda row: (row[0], order.get(row[1], 9), list(CORNERS).index(row[2])))
    header = ("level", "mode", "corner", "setup, flow", "setup, sign-off", "hold, flow", "hold, sign-off")
    widths = [max(len(header[i]), 13) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for level, mode, corner, setup, signoff_setup, hold, signoff_hold in rows:
        cells = (level, mode, corner, f"{setup:+.3f}", f"{signoff_setup:+.3f}", f"{hold:+.3f}", f"{signoff_hold:+.3f}")
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, widths)))
    lines.append(rule)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    worst = max(abs(row[3] - row[4]) for row in rows)
    worst_hold = max(abs(row[5] - row[6]) for row in rows)
    print(f"flow-slack: {len(rows)} level, mode and corner rows; largest difference setup {worst:.3f} ns, "
          f"hold {worst_hold:.3f} ns")


if __name__ == "__main__":
    main()

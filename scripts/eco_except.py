#!/usr/bin/env python3
"""Write the ECO's removed cells into a sign-off configuration.

The lines between the begin and end markers of the configuration are
replaced: the frozen check's exceptions, one name a line, and the goal that
the count of removed cells equals the length of that list. Removed fill is
counted in a comment only, since the check does not see fill as a change
and fails on a listed name that matches nothing.

The bounds on added cells and rerouted nets follow from the plan of the new
cones: its gates, and up to half as many again from the repair of the
cones; one net for each pin of those cells (two on a repair cell), and half
as many again whose wires the router moves to make way.
"""
import re
import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--target", required=True, help="make target that writes the lines")
    parser.add_argument("--removed", action="append", required=True,
                        help="list of removed cells, 'kind name master box' a line")
    parser.add_argument("--plan", required=True, help="plan of the new cones' gates")
    args = parser.parse_args()

    names = []
    kinds = {}
    for path in args.removed:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            kinds[words[0]] = kinds.get(words[0], 0) + 1
            if words[0] != "fill":
                names.append(words[1])
    if not names or len(set(names)) != len(names):
        print(f"eco except: FAIL ({len(names)} names, {len(names) - len(set(names))} twice)")
        return 1

    gates = [line for line in Path(args.plan).read_text().splitlines() if line.startswith("cell ")]
    pins = sum(len(re.findall(r"\{\w+ \w+:", line)) for line in gates)
    repair = len(gates) // 2
    cells_bound = len(gates) + repair
    nets_bound = (pins + 2 * repair) * 3 // 2
    if not gates or not pins:
        print(f"eco except: FAIL (no gates or pins in {args.plan})")
        return 1

    begin = f"# begin of the lines that make {args.target} writes"
    end = f"# end of the lines that make {args.target} writes"
    lines = Path(args.config).read_text().splitlines()
    if lines.count(begin) != 1 or lines.count(end) != 1 or lines.index(begin) > lines.index(end):
        print(f"eco except: FAIL ({args.config} has no single pair of markers)")
        return 1
    words = {"gate": "gates", "diode": "diodes on dead nets", "fill": "fill cells"}
    counts = ", ".join(f"{count} {words.get(kind, kind)}" for kind, count in sorted(kinds.items()))
    block = [begin, f"# removed by the ECO: {counts}", "except = ["]
    block += [f'  "{name}",' for name in names]
    block += ["]", "", "[[goal]]", 'figure = "cells_removed"', f"min = {len(names)}", f"max = {len(names)}", ""]
    block += [f"# {len(gates)} gates in the new cones and up to {repair} cells from their repair",
              "[[goal]]", 'figure = "cells_added"', f"max = {cells_bound}", ""]
    block += [f"# a net for each of their {pins} pins and two for each repair cell, and half as many again",
              "# that the router moves to make way",
              "[[goal]]", 'figure = "nets_rerouted"', f"max = {nets_bound}", end]
    lines = lines[:lines.index(begin)] + block + lines[lines.index(end) + 1:]
    Path(args.config).write_text("\n".join(lines) + "\n")
    print(f"eco except: {len(names)} names listed of the removed cells ({counts}), at most {cells_bound} cells "
          f"added and {nets_bound} nets rerouted, in {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

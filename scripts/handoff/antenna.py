#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY = ("POWER", "GROUND")
AREA = re.compile(r"^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)\s*;\s*$")
TOLERANCE = 1e-4


class Fault(Exception):
    pass


def cell_areas(paths):
    """Largest gate and diffusion area of each cell pin, by LEF."""
    areas = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
                areas[(macro, pin)] = {"gate": 0.0, "diff": 0.0}
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                pin = None
            elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                side = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                areas[(macro, pin)][side] = max(areas[(macro, pin)][side], float(words[1]))
    return areas


def port_areas(connections, areas):
    """Gate and diffusion area that each signal port's net reaches inside the block."""
    ports, masters, diodes, on_net = {}, {}, set(), defaultdict(list)
    for line in Path(connections).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3], words[4])
        elif words[0] == "inst":
            masters[words[1]] = words[2]
            if words[3] == "CORE_ANTENNACELL":
                diodes.add(words[1])
        elif words[0] == "pin" and words[5] != "-" and words[3] not in SUPPLY:
            on_net[words[5]].append((words[1], words[2]))
    if not ports:
        raise Fault(f"no ports in {connections}")
    result = {}
    for name, (direction, sig, net) in ports.items():
        if sig in SUPPLY:
            continue
        gate = diff = 0.0
        count = 0
        for instance, terminal in on_net.get(net, []) if net != "-" else []:
            key = (masters[instance], terminal)
            if key not in areas:
                raise Fault(f"no LEF pin {key[0]}/{key[1]} for {name}")
            gate += areas[key]["gate"]
            diff += areas[key]["diff"]
            count += instance in diodes
        result[name.replace("\\", "")] = {"direction": direction, "gate": gate, "diff": diff, "diodes": count}
    return result


def pins_of(lines):
    """Line ranges of the PIN sections of a LEF."""
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            start, name = index, words[1]
        elif start is not None and words == ["END", name]:
            yield name, start, index
            start = None


def main():
    parser = argparse.ArgumentParser(description="antenna areas of the layout on every signal pin of an abstract")
    parser.add_argument("--abstract", required=True, help="abstract as the writer left it")
    parser.add_argument("--connections", required=True, help="dump of the block's final database")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells the block instantiates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="the areas by pin, for the abstract's check")
    args = parser.parse_args()

    try:
        wanted = port_areas(args.connections, cell_areas(args.lef))
        lines = Path(args.abstract).read_text().splitlines()
    except (OSError, ValueError, IndexError, KeyError, Fault) as error:
        print(f"handoff antenna: FAIL (input unread: {error})")
        sys.exit(1)

    insertions = defaultdict(list)
    conflicts, kept, added, seen = [], 0, 0, set()
    for name, start, end in pins_of(lines):
        if name not in wanted:
            continue
        seen.add(name)
        body = lines[start:end]
        gates = [float(m.group(2)) for m in map(AREA.match, body) if m and m.group(1) == "GATE"]
        diffs = [float(m.group(2)) for m in map(AREA.match, body) if m and m.group(1) == "DIFF"]
        model = next((start + offset for offset, line in enumerate(body) if line.split()[:1] == ["ANTENNAMODEL"]), None)
        port = next(start + offset for offset, line in enumerate(body) if line.strip() == "PORT")
        layer = lines[port + 1].split()[1]
        indent = re.match(r"\s*", lines[start + 1]).group()
        area = wanted[name]
        is_input = area["direction"] == "INPUT"

        new = False
        if is_input:
            if gates:
                if abs(max(gates) - area["gate"]) > TOLERANCE:
                    conflicts.append(f"{name} gate {max(gates):g} against {area['gate']:g}")
            elif model is None:
                insertions[port].extend([f"{indent}ANTENNAMODEL OXIDE1 ;",
                                         f"{indent}ANTENNAGATEAREA {area['gate']:.6f} LAYER {layer} ;"])
                new = True
            else:
                insertions[model + 1].append(f"{indent}ANTENNAGATEAREA {area['gate']:.6f} LAYER {layer} ;")
                new = True
        if not is_input or area["diff"] > 0 or diffs:
            if diffs:
                if abs(max(diffs) - area["diff"]) > TOLERANCE:
                    conflicts.append(f"{name} diffusion {max(diffs):g} against {area['diff']:g}")
            else:
                insertions[model if model is not None else port].insert(
                    0, f"{indent}ANTENNADIFFAREA {area['diff']:.6f} LAYER {layer} ;")
                new = True
        added += new
        kept += not new
    missing = sorted(set(wanted) - seen)
    if missing:
        conflicts.append(f"{len(missing)} ports without a pin in the abstract ({', '.join(missing[:3])})")
    if conflicts:
        print(f"handoff antenna: FAIL (the abstract's areas differ from the layout's: {'; '.join(conflicts[:5])})")
        sys.exit(1)

    text = []
    for index, line in enumerate(lines):
        text.extend(insertions.get(index, []))
        text.append(line)
    Path(args.out).write_text("\n".join(text) + "\n")

    table = ["# pin direction gate_area_um2 diffusion_area_um2 diodes"]
    for name, area in sorted(wanted.items()):
        table.append(f"{name} {area['direction']} {area['gate']:.6f} {area['diff']:.6f} {area['diodes']}")
    Path(args.table).write_text("\n".join(table) + "\n")

    inputs = {name: area for name, area in wanted.items() if area["direction"] == "INPUT"}
    outputs = {name: area for name, area in wanted.items() if area["direction"] != "INPUT"}
    gate_pin = max(inputs, key=lambda name: inputs[name]["gate"])
    diff_pin = max(wanted, key=lambda name: wanted[name]["diff"])
    print(f"handoff antenna: {len(inputs)} inputs, {sum(1 for a in inputs.values() if a['diodes'])} of them "
          f"with diodes, {sum(1 for a in inputs.values() if a['gate'] == 0)} reaching no gate; {len(outputs)} outputs; "
          f"largest gate area {inputs[gate_pin]['gate']:.4f} um2 ({gate_pin}), largest diffusion area "
          f"{wanted[diff_pin]['diff']:.4f} um2 ({diff_pin}); {kept} pins as written, {added} completed")


if __name__ == "__main__":
    main()

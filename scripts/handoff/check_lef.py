#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


AREA = re.compile(r"^ANTENNA(GATE|DIFF)AREA ([0-9]+(?:\.[0-9]+)?) LAYER (\S+) ;$")
TOLERANCE = 1e-4


def fail(reason):
    print(f"handoff lef: FAIL ({reason})")
    sys.exit(1)


def read_facts(path):
    facts = {"supply": defaultdict(set)}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "die":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            facts["size"] = (round(x1 - x0, 3), round(y1 - y0, 3))
        elif words[0] == "ports":
            facts["ports"] = int(words[1])
        elif words[0] == "supply":
            facts["supply"][words[1]].add((words[2], *(round(float(value), 3) for value in words[3:7])))
    return facts


def read_macro(path, name):
    """Size, pins with their use and shapes, and obstruction layers of one macro."""
    macro = {"pins": {}, "obstructions": set()}
    inside, pin, layer, section = False, None, None, None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
            macro["found"] = macro.get("found", False) or inside
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]), 3), round(float(words[3]), 3))
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            macro["pins"][pin] = {"use": None, "direction": None, "shapes": set(), "gate": [], "diff": [],
                                  "model": False, "unread": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            inside = False
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "USE" and section == "pin":
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "ANTENNAMODEL" and section == "pin":
            macro["pins"][pin]["model"] = words[1] == "OXIDE1"
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and section == "pin":
            match = AREA.match(line.strip())
            entry = macro["pins"][pin]
            if not match or (words[0] == "ANTENNAGATEAREA" and not entry["model"]):
                entry["unread"].append(line.strip())
            else:
                entry["gate" if match.group(1) == "GATE" else "diff"].append(float(match.group(2)))
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and section == "pin":
            macro["pins"][pin]["shapes"].add((layer, *(round(float(value), 3) for value in words[1:5])))
    return macro


def read_antenna(path):
    """Gate and diffusion area that each signal pin reaches in the layout."""
    table = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            table[words[0]] = {"direction": words[1], "gate": float(words[2]), "diff": float(words[3])}
    return table


def antenna_problems(pins, table):
    """Every signal pin carries the layout's areas: gate on inputs, diffusion on
    outputs and on inputs with a diode."""
    missing, wrong, unread = [], [], []
    signal = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
    for name in signal:
        pin, area = pins[name], table.get(name)
        unread.extend(f"{name}: {line}" for line in pin["unread"])
        if area is None:
            wrong.append(f"{name} not in the layout's table")
            continue
        needs = [("gate", "ANTENNAGATEAREA")] if pin["direction"] == "INPUT" else []
        if pin["direction"] != "INPUT" or area["diff"] > 0:
            needs.append(("diff", "ANTENNADIFFAREA"))
        absent = [keyword for side, keyword in needs if not pin[side]]
        if absent:
            missing.append(name)
            continue
        for side, keyword in needs:
            if abs(max(pin[side]) - area[side]) > TOLERANCE:
                wrong.append(f"{name} {keyword} {max(pin[side]):g} for {area[side]:g}")
    problems = []
    if missing:
        problems.append(f"antenna values missing on {len(missing)} of {len(signal)} signal pins "
                        f"({', '.join(missing[:5])})")
    if wrong:
        problems.append(f"antenna values differ from the layout on {len(wrong)} pins ({', '.join(wrong[:5])})")
    if unread:
        problems.append(f"{len(unread)} antenna lines not in LEF 5.8 form ({unread[0]})")
    return problems, signal


def main():
    parser = argparse.ArgumentParser(description="abstract of a block against its database")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--facts", required=True, help="the block's database figures")
    parser.add_argument("--tap-layer", required=True, help="layer of the supply taps")
    parser.add_argument("--antenna", required=True, help="the layout's antenna areas by pin")
    args = parser.parse_args()

    try:
        facts = read_facts(args.facts)
        macro = read_macro(args.lef, args.design)
        table = read_antenna(args.antenna)
    except (OSError, ValueError, IndexError) as error:
        fail(f"input unread: {error}")
    if not macro.get("found"):
        fail(f"no macro {args.design} in {args.lef}")

    problems = []
    if macro.get("size") != facts.get("size"):
        problems.append(f"size {macro.get('size')} against the die's {facts.get('size')}")
    if len(macro["pins"]) != facts.get("ports"):
        problems.append(f"{len(macro['pins'])} pins against {facts.get('ports')} ports")
    taps = []
    for net, boxes in sorted(facts["supply"].items()):
        pin = macro["pins"].get(net)
        if pin is None:
            problems.append(f"no pin {net}")
            continue
        if pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"{net} is used as {pin['use']}")
        wanted = {box for box in boxes if box[0] == args.tap_layer}
        found = {shape for shape in pin["shapes"] if shape[0] == args.tap_layer}
        if not wanted:
            problems.append(f"{net} has no {args.tap_layer} shapes in the database")
        elif found != wanted:
            problems.append(f"{net} has {len(found)} {args.tap_layer} shapes, {len(found & wanted)} of them "
                            f"among the database's {len(wanted)}")
        taps.append(f"{net} {len(found)}")
    if not facts["supply"]:
        problems.append("no supply pins in the database")
    if not macro["obstructions"]:
        problems.append("no obstructions")
    antenna, signal = antenna_problems(macro["pins"], table)
    problems.extend(antenna)
    if problems:
        fail("; ".join(problems))
    width, height = macro["size"]
    print(f"handoff lef: PASS ({args.design} {width:g} x {height:g} um, {len(macro['pins'])} pins, "
          f"{' and '.join(taps)} supply taps on {args.tap_layer}, obstructions on {len(macro['obstructions'])} layers, "
          f"antenna areas on all {len(signal)} signal pins)")


if __name__ == "__main__":
    main()

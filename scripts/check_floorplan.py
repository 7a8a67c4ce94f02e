#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

# targets of the specification
UTILIZATION_TARGET = 0.66
UTILIZATION_TOLERANCE = 0.08
TOP_ROUTING_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
MAX_CHAIN_LENGTH = 1000
CHAIN_IMBALANCE = 1
CLOCK_PORT = "clk"
NORTH_BUSES = ("fe_data",)
CLOCK_OFFSET_UM = 0.5
EDGE_UM = 1.0
CHANNEL_TOLERANCE_UM = 0.5

# DEF orientation: which edge of the macro lies where once placed
ORIENT_EDGES = {
    "N": {"S": "S", "N": "N", "W": "W", "E": "E"},
    "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
    "FN": {"S": "S", "N": "N", "W": "E", "E": "W"},
    "FS": {"S": "N", "N": "S", "W": "W", "E": "E"},
}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def read_config(path):
    values = {}
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                values[match.group(1)] = match.group(2).strip()
    return values


def read_lefs(paths):
    layers = []
    macros = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", content, re.M | re.S):
            if re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M):
                layers.append(name)
        macro = None
        pin = None
        layer = None
        for raw in content.splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
    return layers, macros


def def_statements(lines, section):
    """Yield the words of each '- ... ;' statement of a DEF section."""
    inside = False
    words = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words[1:-1]
            words = []


def read_def(path):
    with open(path) as text:
        lines = text.read().splitlines()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(number / design["units"] for number in numbers[:4])
        elif words[:1] == ["COMPONENTS"]:
            break
    units = design["units"]

    for words in def_statements(lines, "COMPONENTS"):
        component = {"master": words[1], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
        design["components"][words[0]] = component

    for words in def_statements(lines, "PINS"):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        design["pins"][words[0]] = pin

    for words in def_statements(lines, "NETS"):
        connections = []
        layers = set()
        index = 1
        while index < len(words):
            if words[index] == "(" and words[index + 3] == ")":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "FIXED", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        design["nets"][words[0]] = {"connections": connections, "layers": layers}

    for words in def_statements(lines, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "NEW", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


def bus_index(name, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def placed_box(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def pin_edge(macro):
    """Edge of the unplaced macro that its signal pins touch."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= 0.0:
                edges.add("S")
            elif y2 >= height:
                edges.add("N")
            elif x1 <= 0.0:
                edges.add("W")
            elif x2 >= width:
                edges.add("E")
    return edges


def check_utilization(report, design, macros, config):
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            continue
        width, height = macro["size"]
        if macro["class"].startswith("BLOCK"):
            macro_area += width * height
        elif macro["class"] == "CORE" or macro["class"] == "CORE ANTENNACELL":
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    report.check(
        "utilization",
        abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
        f"{utilization:.1%} of the core ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of macros), "
        f"target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE:.0%}; "
        f"cells fill {cell_area / (core_area - macro_area):.1%} of the core beside the macros",
    )


def check_macros(report, design, macros, config):
    halo_x, halo_y = (float(value) for value in config["MACRO_PLACE_HALO"].split())
    channel = float(config["MACRO_CHANNEL"])
    placed = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is not None and macro["class"].startswith("BLOCK"):
            placed.append((name, component, macro))
    report.check("macros", len(placed) > 0, f"{len(placed)} macros")

    fixed = [name for name, component, _ in placed if component["status"] != "FIXED"]
    report.check("macros fixed", not fixed, "all fixed" if not fixed else "not fixed: " + ", ".join(fixed))

    intruders = []
    boxes = {name: placed_box(component, macro) for name, component, macro in placed}
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x1, y1, x2, y2 = placed_box(component, macro)
        for macro_name, (mx1, my1, mx2, my2) in boxes.items():
            if x1 < mx2 + halo_x and x2 > mx1 - halo_x and y1 < my2 + halo_y and y2 > my1 - halo_y:
                intruders.append(f"{name} near {macro_name}")
    report.check(
        "macro keep-out",
        not intruders,
        f"no cell within {halo_x} x {halo_y} um of a macro"
        if not intruders
        else f"{len(intruders)} cells inside the halo, such as {intruders[0]}",
    )

    core = [float(value) for value in config["CORE_AREA"].split()]
    faults = []
    for name, component, macro in placed:
        orient = component["orient"]
        if orient not in ORIENT_EDGES:
            faults.append(f"{name} turned ({orient})")
            continue
        edges = {ORIENT_EDGES[orient][edge] for edge in pin_edge(macro)}
        if edges != {"N"} and edges != {"S"}:
            faults.append(f"{name} ({orient}) has pins on the {''.join(sorted(edges))} edge")
            continue
        x1, y1, x2, y2 = boxes[name]
        if edges == {"N"}:
            channel_box = (x1, y2, x2, y2 + channel)
        else:
            channel_box = (x1, y1 - channel, x2, y1)
        if channel_box[1] < core[1] - CHANNEL_TOLERANCE_UM or channel_box[3] > core[3] + CHANNEL_TOLERANCE_UM:
            faults.append(f"{name} ({orient}) faces its pins out of the core")
        for other, (ox1, oy1, ox2, oy2) in boxes.items():
            overlap = min(channel_box[3], oy2) - max(channel_box[1], oy1)
            if other != name and ox1 < x2 and ox2 > x1 and overlap > CHANNEL_TOLERANCE_UM:
                faults.append(f"{name} ({orient}) faces {other} within {channel} um")
    report.check(
        "macro orientation",
        not faults,
        f"every macro faces its pins into a free channel of {channel} um" if not faults else "; ".join(faults),
    )


def check_pins(report, design):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    north = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        side = "N" if abs(y - y2) <= EDGE_UM else "S" if abs(y - y1) <= EDGE_UM else "W/E"
        bus = next((bus for bus in NORTH_BUSES if bus_index(name, bus) is not None), None)
        wanted = "N" if bus else "S"
        if side != wanted:
            wrong.append(f"{name} on {side}, wanted {wanted}")
        if bus:
            north.setdefault(bus, []).append((bus_index(name, bus), x))
    report.check(
        "pin sides",
        not wrong,
        "front-end buses north, all other ports south"
        if not wrong
        else f"{len(wrong)} misplaced, such as {wrong[0]}",
    )

    disorder = []
    for bus, bits in north.items():
        bits.sort()
        for (index, x), (next_index, next_x) in zip(bits, bits[1:]):
            if next_x <= x:
                disorder.append(f"{bus}[{next_index}] not east of {bus}[{index}]")
    report.check(
        "north pin order",
        not disorder,
        "bits in ascending order from the west" if not disorder else disorder[0],
    )

    clock = design["pins"].get(CLOCK_PORT)
    centre = (x1 + x2) / 2
    if clock is None or clock["location"] is None:
        report.check("clock pin", False, f"{CLOCK_PORT} missing or unplaced")
    else:
        offset = clock["location"][0] - centre
        report.check(
            "clock pin",
            abs(offset) <= CLOCK_OFFSET_UM and abs(clock["location"][1] - y1) <= EDGE_UM,
            f"{CLOCK_PORT} {offset:+.2f} um from the centre of the south edge",
        )


def check_layers(report, design, layers, config):
    order = {layer: index for index, layer in enumerate(layers)}
    top = config.get("MAX_ROUTING_LAYER", "")
    report.check(
        "routing layer setting",
        top in order and order[top] <= order[TOP_ROUTING_LAYER],
        f"MAX_ROUTING_LAYER {top}, limit {TOP_ROUTING_LAYER}",
    )
    high = set()
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            high.update(layer for layer in pin["layers"] if order.get(layer, 0) > order[TOP_ROUTING_LAYER])
    for net in design["nets"].values():
        high.update(layer for layer in net["layers"] if order.get(layer, 0) > order[TOP_ROUTING_LAYER])
    report.check(
        "signal layers",
        not high,
        f"signal pins and wires on {TOP_ROUTING_LAYER} or below" if not high else "above: " + ", ".join(sorted(high)),
    )
    supply_high = {layer for layer in design["special_layers"] if order.get(layer, 0) > order[TOP_SUPPLY_LAYER]}
    supply_pins = {
        layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]
    }
    report.check(
        "supply layers",
        not supply_high and supply_pins == {TOP_SUPPLY_LAYER},
        f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}, grid up to {TOP_SUPPLY_LAYER}"
        if not supply_high
        else "grid above " + TOP_SUPPLY_LAYER + ": " + ", ".join(sorted(supply_high)),
    )


def check_chains(report, design, macros, config):
    chains = int(config["SCAN_CHAINS"])
    first_bit = int(config.get("SCAN_FIRST_BIT", "0"))
    scan_in = config["SCAN_IN_PORT"]
    scan_out = config["SCAN_OUT_PORT"]
    limit = min(int(config["SCAN_MAX_LENGTH"]), MAX_CHAIN_LENGTH)

    def signal_pins(master, direction):
        macro = macros[master]
        return [
            name
            for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND", "CLOCK")
        ]

    scan_flops = {
        name
        for name, component in design["components"].items()
        if component["master"] in macros and "SCD" in macros[component["master"]]["pins"]
    }
    loads = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            loads.setdefault(net_name, []).append((instance, pin))
    output_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            output_net[(instance, pin)] = net_name

    def next_stage(net_name, seen):
        """Scan flop or output port that a net feeds, through buffers and inverters."""
        for instance, pin in loads.get(net_name, []):
            if instance == "PIN":
                if bus_index(pin, scan_out) is not None:
                    return ("port", pin)
                continue
            if instance in scan_flops and pin == "SCD":
                return ("flop", instance)
            master = design["components"].get(instance, {}).get("master")
            if master not in macros or instance in seen:
                continue
            inputs = signal_pins(master, "INPUT")
            outputs = signal_pins(master, "OUTPUT")
            if len(inputs) == 1 and len(outputs) == 1 and pin == inputs[0]:
                seen.add(instance)
                following = output_net.get((instance, outputs[0]))
                if following:
                    found = next_stage(following, seen)
                    if found:
                        return found
        return None

    lengths = []
    faults = []
    on_chain = set()
    for chain in range(chains):
        bit = first_bit + chain
        port = design["pins"].get(f"{scan_in}[{bit}]")
        if port is None or port["net"] is None:
            faults.append(f"{scan_in}[{bit}] has no net")
            continue
        net_name = port["net"]
        length = 0
        while True:
            found = next_stage(net_name, set())
            if found is None:
                faults.append(f"chain {chain} breaks after {length} flops")
                break
            kind, name = found
            if kind == "port":
                if bus_index(name, scan_out) != bit:
                    faults.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                faults.append(f"chain {chain} meets {name} twice")
                break
            on_chain.add(name)
            length += 1
            net_name = output_net.get((name, "Q"))
            if net_name is None:
                faults.append(f"{name} drives no chain from Q")
                break
        lengths.append(length)

    if not scan_flops:
        report.check("scan chains", False, "no scan flops in the design")
        return
    missing = len(scan_flops - on_chain)
    if missing:
        faults.append(f"{missing} scan flops on no chain")
    if lengths and max(lengths) > limit:
        faults.append(f"longest chain {max(lengths)} over {limit}")
    if lengths and max(lengths) - min(lengths) > CHAIN_IMBALANCE:
        faults.append(f"lengths differ by {max(lengths) - min(lengths)}")
    report.check(
        "scan chains",
        not faults,
        f"{chains} chains of {', '.join(map(str, lengths))} flops, {scan_in}[i] to {scan_out}[i]"
        if not faults
        else "; ".join(faults),
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--no-chains", action="store_true", help="before stitching: chains are not judged")
    args = parser.parse_args()

    config = read_config(args.config)
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    report = Report()
    report.check("views", not unknown, "every master has a LEF" if not unknown else "no LEF: " + ", ".join(unknown))
    check_utilization(report, design, macros, config)
    check_macros(report, design, macros, config)
    check_pins(report, design)
    check_layers(report, design, layers, config)
    if args.no_chains:
        print("SKIP scan chains: not stitched before placement")
    else:
        check_chains(report, design, macros, config)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

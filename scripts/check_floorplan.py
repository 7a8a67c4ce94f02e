#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from flow_gate import read_pending, unused_rows

# targets of the specification
UTILIZATION_TARGET = 0.66
UTILIZATION_TOLERANCE = 0.03
TOP_ROUTING_LAYER = "Metal5"
TOP_SUPPLY_LAYER = "TopMetal1"
MAX_CHAIN_LENGTH = 1000
CHAIN_IMBALANCE = 1
CLOCK_PORT = "clk"
NORTH_BUSES = ("fe_data",)
CLOCK_OFFSET_UM = 0.5
EDGE_UM = 1.0
CHANNEL_TOLERANCE_UM = 0.5

# targets of the top level
TOP_LEVEL_SUPPLY_LAYER = "TopMetal2"
PLACEMENT_TOLERANCE_UM = 0.001
STUB_TOLERANCE_UM = 0.005
BAND_ROW_PREFIX = "BAND_"
MAX_CHANNEL_UM = 20.0
BANK_GAP_TOLERANCE_UM = 1.0
WIDE_LAYER = "TopMetal2"
WIDE_LINE_UM = 5.0
WIDE_SPACING_UM = 5.0
WIDE_RUN_UM = 50.0

# spare cells
SPARE_DISTANCE_UM = 200.0
SPARE_ROLES = {
    "tie_lo": "sg13g2_tielo", "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "buf4": "sg13g2_buf_4", "dff": "sg13g2_dfrbp_1",
    "tie_hi": "sg13g2_tiehi",
}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
CLOCK_PINS = {"CLK", "GATE", "GCLK"}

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
    design = {
        "units": 1000,
        "die": None,
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "special_layers": set(),
        "special_rects": [],
    }
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(number / design["units"] for number in numbers[:4])
        elif words[:1] == ["ROW"]:
            units = design["units"]
            design["rows"].append(
                {
                    "name": words[1],
                    "site": words[2],
                    "x": int(words[3]) / units,
                    "y": int(words[4]) / units,
                    "count": int(words[7]),
                    "step": int(words[11]) / units,
                }
            )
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
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None, "locations": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["locations"].append((int(words[index + 2]) / units, int(words[index + 3]) / units))
                if pin["location"] is None:
                    pin["location"] = pin["locations"][0]
        design["pins"][words[0]] = pin

    for words in def_statements(lines, "NETS"):
        connections = []
        layers = set()
        index = 1
        options = False
        while index < len(words):
            if words[index] == "+":
                options = True
            if not options and words[index] == "(" and words[index + 3] == ")":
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
        design["special_rects"].extend(special_rects(words, units))
    return design


def special_rects(words, units):
    """Rectangles of the straight wires of one special net; vias are left out."""
    net = words[0]
    rects = []
    layer = None
    width = 0.0
    previous = None
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "NEW", "COVER", "SHIELD"):
            layer = words[index + 1]
            width = int(words[index + 2]) / units if re.fullmatch(r"\d+", words[index + 2]) else 0.0
            previous = None
            index += 2
        elif word == "RECT" and index + 9 < len(words):
            numbers = [int(words[index + offset]) / units for offset in (3, 4, 7, 8)]
            rects.append((net, words[index + 1], *numbers))
            index += 9
        elif word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1 : end]
            x = previous[0] if values[0] == "*" else int(values[0]) / units
            y = previous[1] if values[1] == "*" else int(values[1]) / units
            if previous is not None and width > 0:
                half = width / 2
                if x == previous[0]:
                    rects.append((net, layer, x - half, min(y, previous[1]), x + half, max(y, previous[1])))
                else:
                    rects.append((net, layer, min(x, previous[0]), y - half, max(x, previous[0]), y + half))
            previous = (x, y)
            index = end
        index += 1
    return rects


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


def check_layers(report, design, layers, config, supply_layer=TOP_SUPPLY_LAYER):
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
    supply_high = {layer for layer in design["special_layers"] if order.get(layer, 0) > order[supply_layer]}
    supply_pins = {
        layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]
    }
    report.check(
        "supply layers",
        not supply_high and supply_pins == {supply_layer},
        f"supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}, grid up to {supply_layer}"
        if not supply_high
        else "grid above " + supply_layer + ": " + ", ".join(sorted(supply_high)),
    )


def check_chains(report, design, macros, config, max_chain=None):
    first_bit = int(config.get("SCAN_FIRST_BIT", "0"))
    scan_in = config["SCAN_IN_PORT"]
    scan_out = config["SCAN_OUT_PORT"]
    if "SCAN_CHAINS" in config:
        chains = int(config["SCAN_CHAINS"])
    else:
        chains = sum(1 for name in design["pins"] if (bus_index(name, scan_in) or 0) >= first_bit)
    limit = min(int(config["SCAN_MAX_LENGTH"]), MAX_CHAIN_LENGTH)
    if max_chain is not None:
        limit = min(limit, max_chain)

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
        return []
    spares_on_chain = sorted(name for name in on_chain if SPARE_NAME.fullmatch(name))
    if spares_on_chain:
        faults.append(f"spare cells on a chain, such as {spares_on_chain[0]}")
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
    return lengths


def check_phases(report, lengths, partition_chain, rows, key):
    # Phase 0 shifts partition 0's chains with the top's; phases 1 to 3 each
    # shift one partition's chains, which the partition's own check balances.
    if partition_chain is None:
        report.check("scan phases", False, "no partition chain length (--max-chain) for phase 0")
        return set()
    if not lengths:
        report.check("scan phases", False, "no chain of the top traced")
        return set()
    phase = sorted(set(lengths) | {partition_chain})
    figures = ", ".join(map(str, phase[:-1])) + " and " + str(phase[-1]) if len(phase) > 1 else str(phase[0])
    finding = f"phase 0: chains of {figures} flops"
    if phase[-1] - phase[0] <= CHAIN_IMBALANCE:
        report.check("scan phases", True, f"{finding}; phases 1 to 3: partition chains of {partition_chain} flops")
        return set()
    for row in rows:
        if row.findings and fnmatch.fnmatchcase(key, row.key) and finding in row.findings:
            print(f"WAIVED scan phases: {finding} ({row.key})")
            return {(row.key, finding)}
    report.check("scan phases", False, f"{finding}, which differ by {phase[-1] - phase[0]}")
    return set()


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as text:
            content = text.read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", content, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def strip_box(design, sites):
    """Bounding box of the rows of the south strip, the band's left out."""
    boxes = []
    for row in design["rows"]:
        if row["name"].startswith(BAND_ROW_PREFIX):
            continue
        height = sites[row["site"]][1]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))
    return (
        min(box[0] for box in boxes),
        min(box[1] for box in boxes),
        max(box[2] for box in boxes),
        max(box[3] for box in boxes),
    )


def blocks_of(design, macros, master):
    placed = [(name, component) for name, component in design["components"].items() if component["master"] == master]
    return sorted(placed, key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])


def check_top_utilization(report, design, macros, config, strip):
    x1, y1, x2, y2 = strip
    band_masters = {config["BAND_BUFFER"], config["BAND_TIE"], *config["BAND_FILL_CELLS"].split()}
    cell_area = 0.0
    bank_area = 0.0
    outside = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or component["location"] is None:
            continue
        width, height = macro["size"]
        if component["master"] == config["DERANDOMIZER_MACRO"]:
            bank_area += width * height
        elif macro["class"].startswith("CORE") and component["master"] not in band_masters:
            cell_area += width * height
            bx1, by1, bx2, by2 = placed_box(component, macro)
            if bx1 < x1 - PLACEMENT_TOLERANCE_UM or by1 < y1 - PLACEMENT_TOLERANCE_UM or \
                    bx2 > x2 + PLACEMENT_TOLERANCE_UM or by2 > y2 + PLACEMENT_TOLERANCE_UM:
                outside.append(name)
    # the strip holds the top's own cells, so its rows are the top's core
    strip_area = (x2 - x1) * (y2 - y1)
    utilization = (cell_area + bank_area) / strip_area
    report.check(
        "utilization",
        abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
        f"{utilization:.1%} of the strip ({cell_area:.0f} um2 of cells, {bank_area:.0f} um2 of banks, rows up to "
        f"y = {y2:.2f} um), target {UTILIZATION_TARGET:.0%} within {UTILIZATION_TOLERANCE:.0%}; "
        f"cells fill {cell_area / (strip_area - bank_area):.1%} of the strip beside the banks",
    )
    report.check(
        "cells in the strip",
        not outside,
        "no cell but the band's above the strip or in a channel"
        if not outside
        else f"{len(outside)} outside, such as {outside[0]}",
    )


def check_partitions(report, design, macros, config):
    master = config["PARTITION_MACRO"]
    partitions = blocks_of(design, macros, master)
    x0 = float(config["PARTITION_X"])
    pitch = float(config["PARTITION_PITCH"])
    y0 = float(config["PARTITION_Y"])
    faults = []
    if len(partitions) != 4:
        faults.append(f"{len(partitions)} partitions")
    for index, (name, component) in enumerate(partitions):
        want = (x0 + index * pitch, y0)
        if component["location"] is None:
            faults.append(f"{name} unplaced")
            continue
        x, y = component["location"]
        if abs(x - want[0]) > PLACEMENT_TOLERANCE_UM or abs(y - want[1]) > PLACEMENT_TOLERANCE_UM:
            faults.append(f"{name} at ({x}, {y}), wanted ({want[0]}, {want[1]})")
        if component["orient"] != "N" or component["status"] != "FIXED":
            faults.append(f"{name} {component['status']} {component['orient']}, wanted FIXED N")
    width, height = macros[master]["size"]
    top_margin = design["die"][3] - (y0 + height)
    channel = pitch - width
    if channel > MAX_CHANNEL_UM + PLACEMENT_TOLERANCE_UM:
        faults.append(f"{channel:g} um channels, at most {MAX_CHANNEL_UM:g} um")
    report.check(
        "partitions",
        not faults,
        f"{len(partitions)} fixed in R0 at x = {x0:g} + {pitch:g}p um, y = {y0:g} um, "
        f"{channel:g} um channels, {top_margin:g} um below the north edge"
        if not faults
        else "; ".join(faults),
    )


def check_banks(report, design, macros, config, strip):
    master = config["DERANDOMIZER_MACRO"]
    macro = macros[master]
    banks = sorted(blocks_of(design, macros, master), key=lambda item: item[1]["location"] or (0, 0))
    spacing = float(config["BANK_SPACING"])
    halo_x, halo_y = (float(value) for value in config["MACRO_PLACE_HALO"].split())
    faults = []
    if len(banks) != 4:
        faults.append(f"{len(banks)} banks")
    for name, component in banks:
        if component["status"] != "FIXED":
            faults.append(f"{name} not fixed")
        edges = {ORIENT_EDGES.get(component["orient"], {}).get(edge, "?") for edge in pin_edge(macro)}
        if edges != {"N"}:
            faults.append(f"{name} ({component['orient']}) has pins on the {''.join(sorted(edges))} edge")
        if abs(component["location"][1] - strip[1]) > PLACEMENT_TOLERANCE_UM:
            faults.append(f"{name} at y = {component['location'][1]}, not on the strip's south edge")
    if len(banks) == 4 and not faults:
        boxes = [placed_box(component, macro) for _, component in banks]
        core = strip
        inner = (boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2])
        if any(abs(space - spacing) > BANK_GAP_TOLERANCE_UM for space in inner):
            faults.append(f"spacing inside the pairs {inner[0]:.2f} and {inner[1]:.2f} um")
        if boxes[0][0] - core[0] > halo_x + BANK_GAP_TOLERANCE_UM or core[2] - boxes[3][2] > halo_x + BANK_GAP_TOLERANCE_UM:
            faults.append("pairs not at the ends of the strip")
        for left, right in zip(boxes, boxes[1:]):
            if right[0] < left[2]:
                faults.append("banks overlap")
    report.check(
        "bank orientation",
        not faults,
        f"{len(banks)} banks in two pairs at the ends of the strip, pins north, {spacing:g} um inside each pair"
        if not faults
        else "; ".join(faults),
    )

    intruders = []
    boxes = {name: placed_box(component, macro) for name, component in banks}
    for name, component in design["components"].items():
        cell = macros.get(component["master"])
        if cell is None or not cell["class"].startswith("CORE") or component["location"] is None:
            continue
        x1, y1, x2, y2 = placed_box(component, cell)
        for bank, (mx1, my1, mx2, my2) in boxes.items():
            if x1 < mx2 + halo_x and x2 > mx1 - halo_x and y1 < my2 + halo_y and y2 > my1 - halo_y:
                intruders.append(f"{name} near {bank}")
    report.check(
        "macro keep-out",
        not intruders,
        f"no cell within {halo_x} x {halo_y} um of a bank"
        if not intruders
        else f"{len(intruders)} cells inside the halo, such as {intruders[0]}",
    )


def check_top_pins(report, design, macros, config):
    check_pins(report, design)

    master = config["PARTITION_MACRO"]
    bank_master = macros[config["DERANDOMIZER_MACRO"]]
    partitions = dict(blocks_of(design, macros, master))
    pin_centres = {}
    for pin_name, pin in macros[master]["pins"].items():
        if pin["rects"]:
            _, x1, _, x2, _ = pin["rects"][0]
            pin_centres[pin_name] = (x1 + x2) / 2
    above = 0
    off = []
    for name, pin in design["pins"].items():
        bit = bus_index(name, "fe_data")
        if bit is None:
            continue
        instance = f"u_partition{bit // 512}"
        if instance not in partitions or pin["location"] is None:
            off.append(f"{name} has no partition or place")
            continue
        want = partitions[instance]["location"][0] + pin_centres[f"fe_data[{bit % 512}]"]
        above += 1
        if abs(pin["location"][0] - want) > STUB_TOLERANCE_UM:
            off.append(f"{name} at x = {pin['location'][0]:.3f}, {instance}/fe_data[{bit % 512}] at {want:.3f}")
    report.check(
        "front-end ports",
        above > 0 and not off,
        f"{above} front-end ports straight above their partition pins" if not off else f"{len(off)} off, such as {off[0]}",
    )

    banks = [placed_box(component, bank_master) for _, component in blocks_of(design, macros, config["DERANDOMIZER_MACRO"])]
    banks.sort()
    centre = (design["die"][0] + design["die"][2]) / 2
    span = float(config["SOUTH_GROUP_SPAN"])
    west = banks[1][2] if len(banks) == 4 else design["die"][0]
    east = banks[2][0] if len(banks) == 4 else design["die"][2]
    groups = (
        ("west of the centre", r"apb_", lambda x: west < x < centre - span / 2),
        ("centre", r"(ser_|fcmd_|rst_n$|clk$)", lambda x: abs(x - centre) <= span / 2),
        ("east of the centre", r"(test_mode$|scan_)", lambda x: centre + span / 2 < x < east),
    )
    wrong = []
    for name, pin in design["pins"].items():
        for place, pattern, inside in groups:
            if re.match(pattern, name) and (pin["location"] is None or not inside(pin["location"][0])):
                wrong.append(f"{name} not at the {place}")
    report.check(
        "south pin groups",
        not wrong,
        "APB between the west pair and the centre, clock, serializer, fast commands and reset at the centre, test between the centre and the east pair"
        if not wrong
        else f"{len(wrong)} misplaced, such as {wrong[0]}",
    )


def check_band(report, design, macros, config, sites):
    """The front-end band: rows over the partitions, one fixed buffer for each
    read bit and one tie for each unread partition pin, straight under the
    port and over the partition pin, and no other cell but fill."""
    master = config["PARTITION_MACRO"]
    partitions = dict(blocks_of(design, macros, master))
    width, height = macros[master]["size"]
    partition_top = max(component["location"][1] for component in partitions.values()) + height
    spans = sorted((c["location"][0], c["location"][0] + width) for c in partitions.values())
    rows = [row for row in design["rows"] if row["name"].startswith(BAND_ROW_PREFIX)]
    faults = []
    wanted_rows = int(config["BAND_ROWS"]) * len(partitions)
    if len(rows) != wanted_rows:
        faults.append(f"{len(rows)} band rows, {wanted_rows} wanted")
    band = None
    for row in rows:
        row_height = sites[row["site"]][1]
        box = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + row_height)
        band = box if band is None else (min(band[0], box[0]), min(band[1], box[1]), max(band[2], box[2]), max(band[3], box[3]))
        if not any(box[0] >= x0 - PLACEMENT_TOLERANCE_UM and box[2] <= x1 + PLACEMENT_TOLERANCE_UM for x0, x1 in spans):
            faults.append(f"row {row['name']} reaches beyond its partition into a channel")
        if box[1] < partition_top + float(config["BAND_GAP"]) - PLACEMENT_TOLERANCE_UM:
            faults.append(f"row {row['name']} at y = {box[1]:.2f} um, under {float(config['BAND_GAP']):g} um above the partitions")
    report.check(
        "band rows",
        band is not None and not faults,
        f"{len(rows)} rows over the partitions from y = {band[1]:.2f} to {band[3]:.2f} um, "
        f"{band[1] - partition_top:.2f} um above them and {design['die'][3] - band[3]:.2f} um below the north edge"
        if band is not None and not faults
        else "; ".join(faults[:3]) or "no band rows",
    )
    if band is None:
        return

    pin_centres = {}
    for pin_name, pin in macros[master]["pins"].items():
        if pin["rects"]:
            _, x1, _, x2, _ = pin["rects"][0]
            pin_centres[pin_name] = (x1 + x2) / 2
    in_band = {}
    for name, component in design["components"].items():
        cell = macros.get(component["master"])
        if cell is None or component["location"] is None or not cell["class"].startswith("CORE"):
            continue
        x1, y1, x2, y2 = placed_box(component, cell)
        if y1 >= band[1] - PLACEMENT_TOLERANCE_UM and y2 <= band[3] + PLACEMENT_TOLERANCE_UM:
            in_band[name] = (component, (x1, y1, x2, y2))
    allowed = {config["BAND_BUFFER"], config["BAND_TIE"], *config["BAND_FILL_CELLS"].split()}
    strays = [name for name, (component, _) in in_band.items() if component["master"] not in allowed]
    report.check(
        "band cells",
        not strays,
        f"{len(in_band)} cells in the band, each a port buffer, a tie or fill"
        if not strays
        else f"{len(strays)} other cells in the band, such as {strays[0]}",
    )

    # each partition pin and its driver
    drivers = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance in partitions and pin.startswith("fe_data["):
                drivers[(instance, pin)] = net_name
    buffers = 0
    ties = 0
    faults = []
    for (instance, pin), net_name in sorted(drivers.items()):
        x = partitions[instance]["location"][0] + pin_centres[pin]
        others = [c for c in design["nets"][net_name]["connections"] if c != (instance, pin)]
        if len(others) != 1 or others[0][0] == "PIN" or others[0][0] not in in_band:
            faults.append(f"{instance}/{pin} is not fed by one cell in the band")
            continue
        cell_name, cell_pin = others[0]
        component, box = in_band[cell_name]
        if not box[0] - PLACEMENT_TOLERANCE_UM <= x <= box[2] + PLACEMENT_TOLERANCE_UM:
            faults.append(f"{cell_name} at x = {box[0]:.2f} to {box[2]:.2f} um, not under {instance}/{pin} at {x:.2f}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{cell_name} is not fixed")
        if component["master"] == config["BAND_TIE"]:
            ties += 1
            continue
        if component["master"] != config["BAND_BUFFER"]:
            faults.append(f"{cell_name} ({component['master']}) drives {instance}/{pin}")
            continue
        bit = 512 * int(instance.removeprefix("u_partition")) + int(pin[len("fe_data["):-1])
        inputs = [net for net in design["nets"].values() if (cell_name, "A") in net["connections"]]
        if len(inputs) != 1 or sorted(c for c in inputs[0]["connections"]) != sorted([("PIN", f"fe_data[{bit}]"), (cell_name, "A")]):
            faults.append(f"{cell_name} is not fed by the port fe_data[{bit}] alone")
            continue
        buffers += 1
    unread = [name for name in design["pins"] if bus_index(name, "fe_data") is not None
              and not any(c == ("PIN", name) for net in design["nets"].values() for c in net["connections"] if len(net["connections"]) > 1)]
    report.check(
        "front-end band",
        bool(drivers) and not faults,
        f"{buffers} port buffers and {ties} ties fixed under their ports and over their partition pins; "
        f"{len(unread)} ports unread"
        if drivers and not faults
        else f"{len(faults)} faults, such as {faults[0]}" if faults else "no front-end partition pin",
    )


def check_supply_taps(report, design, config):
    taps = int(config["SUPPLY_TAPS"])
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            on_edge = [location for location in pin["locations"] if location[1] - design["die"][1] < 20.0]
            counts[name] = len(on_edge)
    report.check(
        "supply taps",
        len(counts) == 2 and all(count == taps for count in counts.values()),
        ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) + f" taps on the south edge, {taps} wanted",
    )


def check_wide_spacing(report, design):
    rects = [rect for rect in design["special_rects"] if rect[1] == WIDE_LAYER]
    faults = []
    for index, first in enumerate(rects):
        net_a, _, ax1, ay1, ax2, ay2 = first
        for net_b, _, bx1, by1, bx2, by2 in rects[index + 1 :]:
            if max(min(ax2 - ax1, ay2 - ay1), min(bx2 - bx1, by2 - by1)) <= WIDE_LINE_UM:
                continue
            x_gap = max(bx1 - ax2, ax1 - bx2)
            y_gap = max(by1 - ay2, ay1 - by2)
            if x_gap < 0 and y_gap < 0:
                if net_a != net_b:
                    faults.append(f"{net_a} and {net_b} overlap at ({ax1:.2f}, {ay1:.2f})")
                continue
            x_run = min(ax2, bx2) - max(ax1, bx1)
            y_run = min(ay2, by2) - max(ay1, by1)
            if (x_gap >= 0 and y_run > WIDE_RUN_UM and x_gap < WIDE_SPACING_UM) or \
                    (y_gap >= 0 and x_run > WIDE_RUN_UM and y_gap < WIDE_SPACING_UM):
                if net_a != net_b or max(x_gap, y_gap) > 0:
                    faults.append(f"{net_a} and {net_b} {max(x_gap, y_gap):.2f} um apart at ({ax1:.2f}, {ay1:.2f})")
    report.check(
        "wide TopMetal2 spacing",
        bool(rects) and not faults,
        f"{len(rects)} {WIDE_LAYER} wires, lines over {WIDE_LINE_UM:g} um wide at least {WIDE_SPACING_UM:g} um apart "
        f"where they run side by side for over {WIDE_RUN_UM:g} um"
        if not faults
        else f"{len(faults)} too close, such as {faults[0]}",
    )


def spare_rectangles(design, macros, config, top_y):
    """Rectangles of rows where spare clusters may stand: the core, below
    top_y if given, less each macro with its halo, macros closer than the
    merge gap taken together with the channel between them, and with
    SPARE_BAR_SOUTH everything below such a group."""
    rows = [(row["x"], row["y"], row["x"] + row["count"] * row["step"]) for row in design["rows"]
            if not row["name"].startswith(BAND_ROW_PREFIX)]
    heights = {row["y"] for row in design["rows"]}
    ys = sorted(heights)
    row_height = min(b - a for a, b in zip(ys, ys[1:]) if b > a) if len(ys) > 1 else 0.0
    region = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    if top_y is not None:
        region[3] = min(region[3], top_y)
    halo_x, halo_y = (float(value) for value in config["MACRO_PLACE_HALO"].split())
    merge_gap = float(config["SPARE_MERGE_GAP"])
    groups = []
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None or not macro["class"].startswith("BLOCK") or component["location"] is None:
            continue
        x1, y1, x2, y2 = placed_box(component, macro)
        groups.append([x1 - halo_x, y1 - halo_y, x2 + halo_x, y2 + halo_y])
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                a, b = groups[i], groups[j]
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3], 0.0)
                if gap < merge_gap:
                    groups[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del groups[j]
                    merged = True
                    break
            if merged:
                break
    if config.get("SPARE_BAR_SOUTH") == "1":
        for group in groups:
            group[1] = region[1]
    edges = sorted({region[1], region[3]} | {y for g in groups for y in (g[1], g[3]) if region[1] < y < region[3]})
    rectangles = []
    open_rects = []
    for y1, y2 in zip(edges, edges[1:]):
        cuts = sorted((g[0], g[2]) for g in groups if g[1] < y2 and g[3] > y1)
        spans = []
        x = region[0]
        for cx1, cx2 in cuts:
            if cx1 > x:
                spans.append((x, min(cx1, region[2])))
            x = max(x, cx2)
        if x < region[2]:
            spans.append((x, region[2]))
        still = []
        for rect in open_rects:
            if (rect[0], rect[2]) in spans:
                spans.remove((rect[0], rect[2]))
                still.append((rect[0], rect[1], rect[2], y2))
            else:
                rectangles.append(rect)
        still.extend((sx1, y1, sx2, y2) for sx1, sx2 in spans)
        open_rects = still
    rectangles.extend(open_rects)
    return [r for r in rectangles if r[3] - r[1] >= row_height - PLACEMENT_TOLERANCE_UM], row_height


def box_distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return dx + dy


def check_spares(report, design, macros, config, top):
    if "SPARE_PITCH" not in config:
        report.check("spare cells", False, "the level's settings name no spare grid")
        return
    pitch = float(config["SPARE_PITCH"])
    top_y = float(config["SPARE_TOP_Y"]) if "SPARE_TOP_Y" in config else None
    placing, row_height = spare_rectangles(design, macros, config, top_y)
    cluster_width = sum(macros[master]["size"][0] for master in SPARE_ROLES.values())
    placing = [r for r in placing if r[2] - r[0] >= cluster_width - PLACEMENT_TOLERANCE_UM]
    expected = sum(max(1, round((r[2] - r[0]) / pitch)) * max(1, round((r[3] - r[1]) / pitch)) for r in placing)

    clusters = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.fullmatch(name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = (name, component)
    connections = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            connections[(instance, pin)] = net_name

    faults = []
    whole = {}
    in_use = []
    ties = 0
    for index in sorted(clusters):
        cells = clusters[index]
        missing = [role for role in SPARE_ROLES if role not in cells]
        wrong = [role for role, (name, component) in cells.items()
                 if SPARE_ROLES.get(role) != component["master"]]
        if missing or wrong:
            faults.append(f"cluster {index} lacks {', '.join(missing + wrong)}")
            continue
        ties += 2
        boxes = [placed_box(component, macros[component["master"]]) for name, component in cells.values()]
        rows = {round(box[1], 3) for box in boxes}
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        if len(rows) != 1 or box[2] - box[0] > cluster_width + PLACEMENT_TOLERANCE_UM:
            faults.append(f"cluster {index} is not one run of cells in one row")
        low = connections.get((cells["tie_lo"][0], "L_LO"))
        high = connections.get((cells["tie_hi"][0], "L_HI"))
        used = False
        untied = []
        clocked = []
        for role, (name, component) in cells.items():
            macro = macros[component["master"]]
            for pin, info in macro["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = connections.get((name, pin))
                if info["direction"] == "OUTPUT":
                    if net and any(inst == "PIN" or not SPARE_NAME.fullmatch(inst)
                                   for inst, _ in design["nets"][net]["connections"]):
                        used = True
                    continue
                want = high if role == "dff" and pin == "RESET_B" else low
                if net is None or net != want:
                    untied.append(f"{name}/{pin}")
                if net and any(inst != "PIN" and not SPARE_NAME.fullmatch(inst) and other in CLOCK_PINS
                               for inst, other in design["nets"][net]["connections"]):
                    clocked.append(f"{name}/{pin}")
        if clocked:
            faults.append(f"cluster {index} on a clock net: {clocked[0]}")
        if used:
            in_use.append(index)
        elif untied:
            faults.append(f"cluster {index} has {len(untied)} untied inputs, such as {untied[0]}")
        else:
            whole[index] = box
    if len(clusters) < expected:
        faults.append(f"{len(clusters)} clusters where the grid holds {expected}")
    cells = sum(len(cells) for cells in clusters.values())
    report.check(
        "spare clusters",
        not faults,
        f"{len(clusters)} clusters on the grid's {expected} places, {cells} cells, {ties} ties, "
        f"every input tied, none on a chain or a clock" + (f"; clusters in use: {in_use}" if in_use else "")
        if not faults
        else "; ".join(faults[:4]),
    )

    # distances from the logic cells to the nearest whole cluster
    rule_rows, _ = spare_rectangles(design, macros, config, None)
    worst = 0.0
    worst_cell = None
    over = []
    regions = {}
    boxes = list(whole.values())
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or component["location"] is None or SPARE_NAME.fullmatch(name):
            continue
        if not macro["class"].startswith("CORE") or macro["class"].startswith("CORE SPACER"):
            continue
        x1, y1, x2, y2 = placed_box(component, macro)
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        distance = min((box_distance(centre, box) for box in boxes), default=float("inf"))
        if any(r[0] <= centre[0] <= r[2] and r[1] <= centre[1] <= r[3] for r in rule_rows):
            if distance > worst:
                worst, worst_cell = distance, name
            if distance > SPARE_DISTANCE_UM:
                over.append(name)
        else:
            region = spare_region(design, macros, config, centre, top)
            entry = regions.setdefault(region, [0, 0.0, None])
            entry[0] += 1
            if distance > entry[1]:
                entry[1], entry[2] = distance, name
    report.check(
        "spare distance",
        bool(boxes) and not over,
        f"every logic cell in the rows where clusters stand lies within {worst:.0f} um of a whole cluster "
        f"(limit {SPARE_DISTANCE_UM:.0f} um, farthest {worst_cell})"
        if boxes and not over
        else f"{len(over)} logic cells over {SPARE_DISTANCE_UM:.0f} um from a whole cluster, such as {over[0]}"
        if over
        else "no whole cluster",
    )
    # whole clusters near the logic that a later metal change is planned for
    for prefix in config.get("SPARE_NEAR", "").split():
        centres = []
        for name, component in design["components"].items():
            macro = macros.get(component["master"])
            if name.replace("\\", "").startswith(prefix) and macro and component["location"] is not None:
                x1, y1, x2, y2 = placed_box(component, macro)
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
        if not centres:
            report.check(f"spares near {prefix}", False, "no such cells")
            continue
        centre = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
        near = sorted(box_distance(centre, box) for box in boxes)
        within = [d for d in near if d <= SPARE_DISTANCE_UM]
        report.check(
            f"spares near {prefix}",
            len(within) >= 2,
            f"{len(within)} whole clusters within {SPARE_DISTANCE_UM:.0f} um of the centre of its {len(centres)} cells "
            f"at ({centre[0]:.0f}, {centre[1]:.0f}) um, the nearest {near[0]:.0f} um away" if near else "no whole cluster",
        )
    for region in sorted(regions):
        count, distance, name = regions[region]
        print(f"NOTE spare distance in the {region}: {count} cells, up to {distance:.0f} um from a whole cluster "
              f"({name}); a change there needs a longer wire or a base change")


def spare_region(design, macros, config, point, top):
    """Name of the region, outside the rows where clusters stand, that holds a point."""
    x, y = point
    if top:
        if y >= float(config["STRIP_TOP"]):
            return "front-end band"
        return "channel between the banks of a pair"
    stack = [placed_box(c, macros[c["master"]]) for c in design["components"].values()
             if c["master"] in macros and macros[c["master"]]["class"].startswith("BLOCK") and c["location"]]
    bottom = min(box[1] for box in stack)
    return "pin band" if y < bottom else "macro channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--no-chains", action="store_true", help="before stitching: chains are not judged")
    parser.add_argument("--no-spares", action="store_true", help="before placement: spare cells are not judged")
    parser.add_argument("--top", action="store_true", help="the top level: partitions, banks and the south strip")
    parser.add_argument("--max-chain", type=int,
                        help="the partition's chain length: the longest chain allowed, and at the top the "
                        "length that shifts on phase 0 with the top's chains")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"),
                        help="pending list, whose rows may waive a phase imbalance")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that a later ECO changed, over the flow's")
    args = parser.parse_args()

    config = read_config(args.config)
    for item in args.set:
        name, _, value = item.partition("=")
        if name not in config:
            parser.error(f"--set {item}: no setting {name} in {args.config}")
        config[name] = value
    layers, macros = read_lefs(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(macros))
    report = Report()
    report.check("views", not unknown, "every master has a LEF" if not unknown else "no LEF: " + ", ".join(unknown))
    if args.top:
        strip = strip_box(design, read_sites(args.lef))
        check_top_utilization(report, design, macros, config, strip)
        check_partitions(report, design, macros, config)
        check_banks(report, design, macros, config, strip)
        check_top_pins(report, design, macros, config)
        check_band(report, design, macros, config, read_sites(args.lef))
        check_layers(report, design, layers, config, TOP_LEVEL_SUPPLY_LAYER)
        check_supply_taps(report, design, config)
        check_wide_spacing(report, design)
    else:
        check_utilization(report, design, macros, config)
        check_macros(report, design, macros, config)
        check_pins(report, design)
        check_layers(report, design, layers, config)
    if args.no_spares:
        print("SKIP spare cells: not placed before detailed placement")
    else:
        check_spares(report, design, macros, config, args.top)
    if args.no_chains:
        print("SKIP scan chains: not stitched before placement")
        if args.top:
            print("SKIP scan phases: not stitched before placement")
    else:
        lengths = check_chains(report, design, macros, config, args.max_chain)
        if args.top:
            key = f"{config['DESIGN_NAME']}.scan-phase-balance"
            rows = read_pending(args.pending)
            used = check_phases(report, lengths, args.max_chain, rows, key)
            for note in unused_rows(rows, [key], used):
                print(note)
    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

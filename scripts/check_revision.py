#!/usr/bin/env python3
"""Find the revision bits (ID bits 7:0) in a netlist or a layout and read them."""

import argparse
import re
import sys

BITS = 8
PREFIX = "u_top_regs.g_revision[{}].u_bit."
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")
GATE = "sg13g2_and2_1"
ABUT_TOLERANCE_UM = 0.001


def plain(name):
    return name.replace("\\", "").strip()


def read_verilog(path):
    """instances as {name: (master, {pin: net})}"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        instances[plain(name)] = (master, pins, None)
    return instances


def read_def(path):
    """instances as {name: (master, {pin: net}, (x, y) or None)}"""
    lines = open(path).read().splitlines()
    units = 1000
    instances = {}
    section = None
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        words.extend(stripped.split())
        if not words or words[-1] != ";":
            continue
        statement, words = words, []
        if statement[0] != "-":
            continue
        if section == "COMPONENTS":
            location = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    location = (int(statement[index + 2]) / units, int(statement[index + 3]) / units)
            instances[plain(statement[1])] = (statement[2], {}, location)
        else:
            net = plain(statement[1])
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                instance, pin = plain(statement[index + 1]), statement[index + 2]
                if instance in instances:
                    instances[instance][1][pin] = net
                index += 4
    return instances


def cell_widths(paths):
    widths = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                widths[macro] = float(words[1])
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilog", help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="layout database as DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to judge the placed pairs")
    parser.add_argument("--expect", help="revision that the bits must read, such as 0x02")
    args = parser.parse_args()
    if bool(args.verilog) == bool(args.def_file):
        parser.error("give one of --verilog and --def")

    instances = read_verilog(args.verilog) if args.verilog else read_def(args.def_file)
    nets = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    widths = cell_widths(args.lef)

    faults = []
    value = 0
    placed_pairs = 0
    for bit in range(BITS):
        prefix = PREFIX.format(bit)
        cells = {}
        for part, master in (("u_tie_high", TIE_HIGH[0]), ("u_tie_low", TIE_LOW[0]), ("u_gate", GATE)):
            entry = instances.get(prefix + part)
            if entry is None:
                faults.append(f"bit {bit}: no {part}")
            elif entry[0] != master:
                faults.append(f"bit {bit}: {part} is a {entry[0]}")
            else:
                cells[part] = entry
        if len(cells) != 3:
            continue
        gate_net = cells["u_gate"][1].get("A")
        high_net = cells["u_tie_high"][1].get(TIE_HIGH[1])
        low_net = cells["u_tie_low"][1].get(TIE_LOW[1])
        if gate_net is None:
            faults.append(f"bit {bit}: the gate's input A is open")
            continue
        if gate_net not in (high_net, low_net):
            faults.append(f"bit {bit}: the gate takes {gate_net}, from neither tie")
            continue
        if sorted(nets[gate_net]) != sorted([(prefix + "u_gate", "A"),
                                            (prefix + ("u_tie_high" if gate_net == high_net else "u_tie_low"),
                                             TIE_HIGH[1] if gate_net == high_net else TIE_LOW[1])]):
            faults.append(f"bit {bit}: its net {gate_net} joins more than one tie and the gate")
            continue
        other = low_net if gate_net == high_net else high_net
        if other is not None and len(nets.get(other, [])) > 1:
            faults.append(f"bit {bit}: the unused tie drives {other}")
        if gate_net == high_net:
            value |= 1 << bit
        if args.def_file and args.lef:
            high_at = cells["u_tie_high"][2]
            low_at = cells["u_tie_low"][2]
            if high_at is None or low_at is None:
                faults.append(f"bit {bit}: a tie is not placed")
                continue
            high_width = widths[TIE_HIGH[0]]
            low_width = widths[TIE_LOW[0]]
            same_row = abs(high_at[1] - low_at[1]) < ABUT_TOLERANCE_UM
            abut = abs(high_at[0] + high_width - low_at[0]) < ABUT_TOLERANCE_UM or \
                abs(low_at[0] + low_width - high_at[0]) < ABUT_TOLERANCE_UM
            if not (same_row and abut):
                faults.append(f"bit {bit}: the ties at {high_at} and {low_at} are not side by side")
            else:
                placed_pairs += 1

    source = args.verilog or args.def_file
    if not faults and args.expect is not None and value != int(args.expect, 0):
        faults.append(f"the bits read 0x{value:02X}, not {args.expect}")
    if faults:
        print(f"FAIL revision bits in {source}: " + "; ".join(faults[:4]))
        return 1
    pairs = f", {placed_pairs} pairs side by side" if placed_pairs else ""
    print(f"PASS revision bits in {source}: 16 ties and 8 gates{pairs}, each bit's net from one tie to its gate; "
          f"the bits read 0x{value:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

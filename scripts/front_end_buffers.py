#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Sign-off reads each partition as its timing view, so it cannot see the
# buffer behind a partition pin. This check follows every front-end port of
# the top through its stub into the partition's netlist, where the port
# must reach one buffer and nothing else.

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)


def instances(text):
    body = text[text.index(";"):]
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        yield cell, name, [(pin, value.strip()) for pin, value in CONNECTION.findall(pins.strip())]


def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in value[1:-1].split(",")]
    return [value]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--module", required=True, help="the partition's module name")
    parser.add_argument("--port", required=True, help="the front-end bus name")
    parser.add_argument("--width", type=int, required=True, help="bits of the bus at the top")
    parser.add_argument("--buffers", required=True, help="regular expression of buffer cells")
    args = parser.parse_args()

    faults = []
    for path in (args.top, args.partition):
        if not Path(path).is_file():
            print(f"front-end-buffers: FAIL (no netlist {path})")
            return 1

    # top: each port bit meets exactly one partition pin
    port_bit = re.compile(rf"^\\?{re.escape(args.port)}\[(\d+)\]$")
    loads = defaultdict(list)
    partition_width = None
    for cell, name, pins in instances(Path(args.top).read_text()):
        for pin, value in pins:
            for position, bit in enumerate(bits(value)):
                match = port_bit.match(bit)
                if not match:
                    continue
                if cell == args.module and pin == args.port:
                    partition_width = len(bits(value))
                    loads[int(match.group(1))].append(f"{name}/{pin}[{partition_width - 1 - position}]")
                else:
                    loads[int(match.group(1))].append(f"{name}/{pin} ({cell})")
    for index in range(args.width):
        found = loads.get(index, [])
        if len(found) != 1 or "(" in found[0]:
            faults.append(f"{args.port}[{index}] at the top meets {', '.join(found) or 'nothing'}")
    if partition_width is None:
        faults.append(f"no {args.module} instance takes {args.port}")

    # partition: each port bit reaches one buffer, or nothing where the
    # partition leaves the bit unread
    buffer = re.compile(args.buffers)
    inner = defaultdict(list)
    for cell, name, pins in instances(Path(args.partition).read_text()):
        for pin, value in pins:
            for bit in bits(value):
                match = port_bit.match(bit)
                if match:
                    inner[int(match.group(1))].append((cell, f"{name}/{pin}"))
    unread = 0
    for index in range(partition_width or 0):
        found = inner.get(index, [])
        if not found:
            unread += 1
        elif len(found) != 1 or not buffer.match(found[0][0]):
            described = ", ".join(f"{pin} ({cell})" for cell, pin in found) or "nothing"
            faults.append(f"{args.module}/{args.port}[{index}] meets {described}")

    print(f"top ports: {args.width}, partition pins: {partition_width or 0}, unread inside the partition: {unread}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"front-end-buffers: FAIL ({len(faults)} ports without a single buffer)")
        return 1
    print("front-end-buffers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Put the routed wiring of the changed nets from a scratch DEF into the patched DEF.

Every other line of the patched DEF is kept as it is.
"""
import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)")
WIRING_START = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def net_blocks(lines):
    """Map each net of the NETS section to the range of its lines."""
    blocks = {}
    start = None
    name = None
    in_nets = False
    for number, line in enumerate(lines):
        if not in_nets:
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            return blocks
        match = NET_START.match(line)
        if match and start is None:
            name = match.group(1)
            start = number
        if start is not None and line.rstrip().endswith(";"):
            blocks[name] = (start, number + 1)
            start = None
    raise ValueError("no END NETS")


def split_block(lines):
    """Connection lines and wiring lines of one net."""
    for number, line in enumerate(lines):
        if WIRING_START.match(line):
            return lines[:number], lines[number:]
    return lines, []


def words(lines):
    text = " ".join(lines).split()
    if text and text[-1] == ";":
        text.pop()
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--scratch", type=Path, required=True)
    parser.add_argument("--nets", type=Path, required=True, help="changed nets, one a line")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    names = arguments.nets.read_text().split()
    patched = arguments.patched.read_text().splitlines(keepends=True)
    scratch = arguments.scratch.read_text().splitlines(keepends=True)
    try:
        patched_blocks = net_blocks(patched)
        scratch_blocks = net_blocks(scratch)
    except ValueError as error:
        print(f"def splice: FAIL ({error})")
        return 1

    replacements = {}
    faults = []
    for name in names:
        if name not in patched_blocks or name not in scratch_blocks:
            faults.append(f"{name} is missing from the {'patched' if name not in patched_blocks else 'scratch'} DEF")
            continue
        start, end = patched_blocks[name]
        head, wiring = split_block(patched[start:end])
        if wiring:
            faults.append(f"{name} still has wiring in the patched DEF")
            continue
        start, end = scratch_blocks[name]
        scratch_head, scratch_wiring = split_block(scratch[start:end])
        if words(head) != words(scratch_head):
            faults.append(f"{name} has other connections in the scratch DEF")
            continue
        pins = words(head).count("(")
        if pins > 1 and not scratch_wiring:
            faults.append(f"{name} has {pins} pins and no wiring in the scratch DEF")
            continue
        if scratch_wiring:
            last = head[-1].rstrip("\n").rstrip()
            if not last.endswith(";"):
                faults.append(f"{name} does not end its connections with ';'")
                continue
            head = head[:-1] + [last[:-1].rstrip() + "\n"]
        replacements[patched_blocks[name][0]] = (patched_blocks[name][1], head + scratch_wiring)
        print(f"def splice: {name}, {pins} pins, {len(scratch_wiring)} wiring lines")

    if faults:
        for fault in faults:
            print(f"def splice: {fault}")
        print(f"def splice: FAIL ({len(faults)} nets)")
        return 1

    out = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, block = replacements[number]
            out.extend(block)
            number = end
        else:
            out.append(patched[number])
            number += 1
    arguments.out.write_text("".join(out))
    print(f"def splice: {len(replacements)} nets spliced into {arguments.out.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

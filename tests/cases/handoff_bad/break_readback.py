import argparse
import re
import sys
from pathlib import Path

# Faults for the hand-off's read-back, made from a good hand-off:
#   netlist  the first antenna diode of the timing netlist is dropped
#   lef      one pin of the abstract is pulled into the block, under its
#            obstructions, where the test top's router cannot reach it cleanly,
#            and another pin loses its antenna areas


def drop_diode(source, out, master):
    lines = Path(source).read_text().splitlines(keepends=True)
    statement = re.compile(rf"^\s*{re.escape(master)}\s+(\S+)\s*\(")
    for index, line in enumerate(lines):
        match = statement.match(line)
        if match:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            Path(out).write_text("".join(lines[:index] + lines[end + 1:]))
            return match.group(1)
    sys.exit(f"no {master} in {source}")


def move_pin(source, out, pin, inset):
    text = Path(source).read_text()
    section = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not section or not size:
        sys.exit(f"no pin {pin} or no size in {source}")
    height = float(size.group(2))

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        step = -inset if y1 >= height else inset
        return f"RECT  {x0:g} {y0 + step:g} {x1:g} {y1 + step:g} ;"

    moved = re.sub(r"RECT\s+([-0-9.]+ [-0-9.]+ [-0-9.]+ [-0-9.]+) ;", shift, section.group())
    Path(out).write_text(text[:section.start()] + moved + text[section.end():])


def strip_areas(path, pin):
    text = Path(path).read_text()
    section = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not section:
        sys.exit(f"no pin {pin} in {path}")
    bare = re.sub(r"^\s*ANTENNA\w+ .*\n", "", section.group(), flags=re.M)
    Path(path).write_text(text[:section.start()] + bare + text[section.end():])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-out", required=True)
    parser.add_argument("--diode", required=True, help="master of the antenna diodes")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lef-out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--inset", type=float, default=20.0, help="microns into the block")
    parser.add_argument("--bare", required=True, help="pin whose antenna areas are removed")
    args = parser.parse_args()
    dropped = drop_diode(args.netlist, args.netlist_out, args.diode)
    move_pin(args.lef, args.lef_out, args.pin, args.inset)
    strip_areas(args.lef_out, args.bare)
    print(f"dropped {dropped}")
    print(f"moved {args.pin} {args.inset:g} um into the block")
    print(f"removed the antenna areas of {args.bare}")


if __name__ == "__main__":
    main()

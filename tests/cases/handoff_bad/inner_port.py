import argparse
import re
import sys
from pathlib import Path

# A second port of one pin, the copy of its first moved into the block under
# the obstructions of every layer. The router closes the net on the port at
# the edge and leaves the inner one bare, with no violation.


def add_inner_port(source, out, pin, inset):
    text = Path(source).read_text()
    section = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not section or not size:
        sys.exit(f"no pin {pin} or no size in {source}")
    ports = re.findall(r"^    PORT\n.*?^    END\n", section.group(), re.M | re.S)
    if len(ports) != 1:
        sys.exit(f"{pin} has {len(ports)} ports, the case needs exactly one")
    rects = re.findall(r"RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", ports[0])
    if len(rects) != 1:
        sys.exit(f"the port of {pin} has {len(rects)} shapes, the case needs exactly one")
    x0, y0, x1, y1 = (float(value) for value in rects[0])
    width, height = (float(value) for value in size.groups())
    if y1 >= height:
        y0, y1 = y0 - inset, y1 - inset
    elif y0 <= 0:
        y0, y1 = y0 + inset, y1 + inset
    elif x1 >= width:
        x0, x1 = x0 - inset, x1 - inset
    elif x0 <= 0:
        x0, x1 = x0 + inset, x1 + inset
    else:
        sys.exit(f"{pin} is not on an edge of the block")
    inner = re.sub(r"RECT\s+[^;]*;", f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;", ports[0])
    end = section.start() + section.group().index(ports[0]) + len(ports[0])
    Path(out).write_text(text[:end] + inner + text[end:])
    return x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lef-out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--inset", type=float, default=20.0, help="microns into the block")
    args = parser.parse_args()
    box = add_inner_port(args.lef, args.lef_out, args.pin, args.inset)
    print(f"added a port of {args.pin} {args.inset:g} um into the block at ({' '.join(f'{v:.2f}' for v in box)})")


if __name__ == "__main__":
    main()

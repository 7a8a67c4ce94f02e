#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# A copy of a DEF with cells added beside the last component, as an ECO or a
# hand edit would leave them. Placement and connections do not matter to the
# hold padding count, so the cells are placed in one row and left open.


def main():
    parser = argparse.ArgumentParser(description="add cells to a copy of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--name", required=True, help="name with {} for the number")
    parser.add_argument("--count", type=int, required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    header = re.search(r"^COMPONENTS (\d+) ;$", text, re.MULTILINE)
    if not header:
        raise SystemExit(f"add cells: no COMPONENTS section in {args.def_file}")
    total = int(header.group(1)) + args.count
    added = "".join(f"    - {args.name.format(number)} {args.master} + PLACED ( {number * 1920} 0 ) N ;\n"
                    for number in range(args.count))
    text = text[:header.start()] + f"COMPONENTS {total} ;" + text[header.end():]
    text = text.replace("END COMPONENTS", added + "END COMPONENTS", 1)
    Path(args.out).write_text(text)
    print(f"add cells: {args.count} x {args.master} named {args.name.format('N')} in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# A copy of a DEF with cells added beside the last component, as an ECO or a
# hand edit would leave them. Placement does not matter to the hold padding
# count, so the cells are placed in one row. They are left open, or with
# --wire-to each output gets a net to the given pin, as a change that wires
# spare cells into a path would leave them.


def main():
    parser = argparse.ArgumentParser(description="add cells to a copy of a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--name", required=True, help="name with {} for the number")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--wire-to", nargs=2, metavar=("INSTANCE", "PIN"), help="pin that every output drives")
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
    if args.wire_to:
        nets = re.search(r"^NETS (\d+) ;$", text, re.MULTILINE)
        if not nets:
            raise SystemExit(f"add cells: no NETS section in {args.def_file}")
        instance, pin = args.wire_to
        wired = "".join(f"    - {args.name.format(number)}_net ( {args.name.format(number)} X ) ( {instance} {pin} ) ;\n"
                        for number in range(args.count))
        text = text[:nets.start()] + f"NETS {int(nets.group(1)) + args.count} ;" + text[nets.end():]
        text = text.replace("END NETS", wired + "END NETS", 1)
    Path(args.out).write_text(text)
    print(f"add cells: {args.count} x {args.master} named {args.name.format('N')} in {args.out}")


if __name__ == "__main__":
    main()

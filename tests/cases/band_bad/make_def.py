#!/usr/bin/env python3
"""Copy of a placed top's DEF with three faults in the front-end band: a port
buffer 9.6 um east of its pin, a strip register moved into the band, and
one port joined straight to its partition pin past its buffer."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as text:
        lines = text.read().splitlines()

    band_y = None
    moved = shifted = joined = False
    section = None
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"] and words[1].startswith("BAND_") and band_y is None:
            band_y = words[4]
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and words[:2] == ["-", "fe_buffer_2"] and not shifted:
            line = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 9600} {m.group(2)} )", line)
            shifted = True
        elif section == "COMPONENTS" and not moved and band_y and "sdfrbp" in line and "u_trigger" in line:
            line = re.sub(r"\+ PLACED \( (\d+) (\d+) \) \S+", f"+ PLACED ( 600000 {band_y} ) N", line)
            moved = True
        elif section == "NETS" and words[:2] == ["-", "fe_data[3]"]:
            line = line.replace("( fe_buffer_3 A )", "( u_partition0 fe_data[3] )")
            joined = True
        elif section == "NETS" and "( fe_buffer_3 X )" in line:
            line = line.replace("( u_partition0 fe_data[3] )", "")
        out.append(line)
    if not (band_y and moved and shifted and joined):
        raise SystemExit("band_bad: the DEF has no band, no strip register or no port buffer to break")
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()

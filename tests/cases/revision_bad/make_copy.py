#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# Copies with one revision-bit fault each, which the revision check must
# reject:
#   folded  in the synthesized netlist, bit 5's ties removed and its gate
#           fed a constant, as synthesis leaves a bit that it folds
#   apart   in the final DEF, bit 2's tie-low moved 10 um from its tie-high


def main():
    parser = argparse.ArgumentParser(description="a netlist or DEF with one revision-bit fault")
    parser.add_argument("--input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=["folded", "apart"])
    args = parser.parse_args()
    text = Path(args.input).read_text()
    if args.case == "folded":
        prefix = re.escape("\\u_top_regs.g_revision[5].u_bit.")
        text, ties = re.subn(r"\n\s*sg13g2_tie(hi|lo) " + prefix + r"u_tie_(high|low)\s*\(.*?\);", "", text, flags=re.S)
        text, gates = re.subn(r"(sg13g2_and2_1 " + prefix + r"u_gate\s*\(.*?\.A\()[^)]*\)", r"\g<1>1'b0)", text,
                              count=1, flags=re.S)
        if ties != 2 or gates != 1:
            raise SystemExit("revision bad: bit 5 not found in the netlist")
    else:
        pattern = re.compile(r"(- " + re.escape("u_top_regs.g_revision\\[2\\].u_bit.u_tie_low") +
                             r" sg13g2_tielo \+ \w+ \( )(\d+)( \d+ \))")
        text, count = pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + 10000) + m.group(3), text, count=1)
        if count != 1:
            raise SystemExit("revision bad: bit 2's tie-low not found in the DEF")
    Path(args.out).write_text(text)
    print(f"revision bad: {args.case} in {args.out}")


if __name__ == "__main__":
    main()

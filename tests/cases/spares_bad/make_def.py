#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# Copies of a final DEF with one spare-cell fault each, which the floorplan
# check must reject:
#   missing  the cells of one cluster removed
#   untied   one input of a spare gate taken off its cluster's tie
#   clock    a spare flop's clock pin moved onto a register clock net
#   chain    a scan flop renamed as a spare, so that a chain runs through it
#   far      the clusters of the lanes removed, so that lane cells lie far
#            from any whole cluster


def statements(text, section):
    start = text.index(f"\n{section} ")
    end = text.index(f"\nEND {section}", start)
    return start, end


def remove_components(text, names):
    start, end = statements(text, "COMPONENTS")
    body = text[start:end]
    kept = []
    removed = 0
    for line in body.split("\n"):
        match = re.match(r"\s*- (\S+) ", line)
        if match and match.group(1) in names:
            removed += 1
            continue
        kept.append(line)
    body = "\n".join(kept)
    count = int(re.search(r"COMPONENTS (\d+) ;", body).group(1))
    body = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", body, count=1)
    return text[:start] + body + text[end:]


def drop_connection(text, instance, pin):
    pattern = re.compile(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?")
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"spares bad: no connection {instance} {pin}")
    return text


def add_connection(text, net, instance, pin):
    pattern = re.compile(r"(\n\s*- " + re.escape(net) + r" )")
    text, count = pattern.subn(r"\1( " + instance.replace("\\", "\\\\") + " " + pin + " ) ", text, count=1)
    if count != 1:
        raise SystemExit(f"spares bad: no net {net}")
    return text


def main():
    parser = argparse.ArgumentParser(description="a final DEF with one spare-cell fault")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=["missing", "untied", "clock", "chain", "far"])
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    components = re.findall(r"\n\s*- (spare_(\d+)_\w+) ", text[slice(*statements(text, "COMPONENTS"))])

    if args.case == "missing":
        text = remove_components(text, {name for name, index in components if index == "3"})
    elif args.case == "untied":
        text = drop_connection(text, "spare_3_nand2_0", "B")
    elif args.case == "clock":
        text = drop_connection(text, "spare_3_dff", "CLK")
        net = re.search(r"\n\s*- (\S+) [^;]*\( \S+ CLK \)", text[slice(*statements(text, "NETS"))])
        if not net:
            raise SystemExit("spares bad: no clock net")
        text = add_connection(text, net.group(1), "spare_3_dff", "CLK")
    elif args.case == "chain":
        flop = re.search(r"\n\s*- (\S+) sg13g2_sdfrbp_1 ", text)
        if not flop:
            raise SystemExit("spares bad: no scan flop")
        text = text.replace(flop.group(1) + " ", "spare_900_scan ")
    elif args.case == "far":
        lanes = {index for name, index in components if 5 <= int(index) <= 18}
        text = remove_components(text, {name for name, index in components if index in lanes})
    Path(args.out).write_text(text)
    print(f"spares bad: {args.case} in {args.out}")


if __name__ == "__main__":
    main()

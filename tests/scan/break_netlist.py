#!/usr/bin/env python3

import argparse
import os
import re


GATE = re.compile(r"^\s*sg13g2_s?lgcp_\d+ (\S+) *\(", re.M)
TIE_LOW = re.compile(r"sg13g2_tielo \S+ *\(\.L_LO\(([^()]*)\)\)")


def driven_gate(text):
    """The first clock gate whose test enable is not tied low, as its name
    and span."""
    tied = set(TIE_LOW.findall(text))
    for match in GATE.finditer(text):
        start, end = match.start(), text.index(");", match.end()) + 2
        net = pin_net(text[start:end], "SCE").strip()
        if net not in tied and "'b0" not in net:
            return match.group(1), start, end
    return None


def read_chain(path, chain):
    flops = []
    current = None
    with open(path) as handle:
        for line in handle:
            if not line.startswith(" "):
                current = int(line.split("[")[1].split("]")[0])
                continue
            if current == chain:
                _, rest = line.strip().split(" ", 1)
                flops.append(rest.lstrip("~").split(" ")[-1])
    if not flops:
        raise SystemExit(f"no chain {chain} in {path}")
    return flops


def instance_block(text, name):
    match = re.search(r"^\s*\S+ " + re.escape(name) + r" *\(", text, re.M)
    if match is None:
        return None
    end = text.index(");", match.end()) + 2
    return match.start(), end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if match is None:
        raise SystemExit(f"no pin {pin} in {block[:80]}")
    return match.group(1)


def set_pin(block, pin, net):
    return re.sub(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", block, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", choices=["swap", "enable", "gate"], required=True,
                        help="swap: two neighbouring flops of a partition chain trade places; "
                             "enable: a top flop takes the scan_en port instead of the retimed enable; "
                             "gate: the first clock gate of a partition with a test enable has it tied low")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int)
    parser.add_argument("--position", type=int, default=300)
    options = parser.parse_args()

    texts = {}
    for path in options.netlist:
        with open(path) as handle:
            texts[path] = handle.read()

    def locate(name):
        for path, text in texts.items():
            span = instance_block(text, name)
            if span:
                return path, span
        raise SystemExit(f"no instance {name}")

    if options.kind == "swap":
        chain = 5 if options.chain is None else options.chain
        flops = read_chain(options.chains, chain)
        names = flops[options.position:options.position + 3]
        path, _ = locate(names[0])
        nets = []
        for name in names:
            _, (start, end) = locate(name)
            nets.append(pin_net(texts[path][start:end], "SCD"))
        # position p takes what fed p + 2, p + 1 what fed p, p + 2 what fed p + 1
        for name, net in zip(names, [nets[2], nets[0], nets[1]]):
            _, (start, end) = locate(name)
            text = texts[path]
            texts[path] = text[:start] + set_pin(text[start:end], "SCD", net) + text[end:]
        print(f"chain {chain}: {names[0]} and {names[1]} swapped in {os.path.basename(path)}")
    elif options.kind == "gate":
        found = None
        for path in sorted(texts, key=lambda path: not os.path.basename(path).startswith("rdo_partition")):
            gate = driven_gate(texts[path])
            if gate:
                found = (path, *gate)
                break
        if found is None:
            raise SystemExit("no clock gate with a test enable")
        path, name, start, end = found
        text = texts[path]
        texts[path] = text[:start] + set_pin(text[start:end], "SCE", "1'b0") + text[end:]
        print(f"{name}: test enable tied low in {os.path.basename(path)}")
    else:
        chain = 20 if options.chain is None else options.chain
        name = read_chain(options.chains, chain)[options.position]
        path, (start, end) = locate(name)
        text = texts[path]
        texts[path] = text[:start] + set_pin(text[start:end], "SCE", "scan_en") + text[end:]
        print(f"chain {chain}: {name} enabled from the scan_en port in {os.path.basename(path)}")

    os.makedirs(options.out, exist_ok=True)
    for path, text in texts.items():
        with open(os.path.join(options.out, os.path.basename(path)), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()

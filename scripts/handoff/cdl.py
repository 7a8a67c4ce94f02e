#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ELEMENTS = tuple("MDRCQLX")
SUPPLY_TYPES = {"POWER", "GROUND"}
LINE_WIDTH = 100


def fail(reason):
    print(f"cdl: FAIL ({reason})")
    sys.exit(1)


def spice_lines(path):
    """Logical lines of a SPICE file, continuations joined, comments dropped."""
    lines = []
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    return lines


def read_subcircuits(path):
    """Pins, body and device count of every subcircuit defined in a file."""
    circuits = {}
    name = None
    for line in spice_lines(path):
        words = line.split()
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            name = words[1]
            circuits[name] = {"pins": [w for w in words[2:] if "=" not in w], "body": [], "elements": 0}
        elif keyword == ".ENDS":
            name = None
        elif name is not None:
            circuits[name]["body"].append(" ".join(words))
            if keyword[0] in ELEMENTS:
                circuits[name]["elements"] += 1
    return circuits


def read_connections(path):
    design = None
    ports = []
    instances = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "design":
            design = words[1]
        elif words[0] == "port":
            ports.append({"name": words[1], "type": words[3], "net": words[4]})
        elif words[0] == "inst":
            instances[words[1]] = {"master": words[2], "pins": {}}
        elif words[0] == "pin":
            instances[words[1]]["pins"][words[2]] = words[5]
    if design is None:
        fail(f"{path} names no design")
    return design, ports, instances


class Nodes:
    """Node names that the deck's reader keeps apart: it folds case and drops backslashes."""

    def __init__(self):
        self.names = {}
        self.taken = set()
        self.open = 0

    def claim(self, name):
        base = name.replace("\\", "")
        candidate, suffix = base, 0
        while candidate.upper() in self.taken:
            suffix += 1
            candidate = f"{base}_n{suffix}"
        self.taken.add(candidate.upper())
        return candidate

    def port(self, net, name):
        if name.upper() in self.taken:
            raise ValueError(f"port {name} clashes with another name")
        self.taken.add(name.upper())
        if net == "-":
            return
        if net in self.names:
            raise ValueError(f"ports {self.names[net]} and {name} share net {net}")
        self.names[net] = name

    def node(self, net):
        if net == "-":
            self.open += 1
            return self.claim(f"open_{self.open}")
        if net not in self.names:
            self.names[net] = self.claim(net)
        return self.names[net]


def cdl_pin(pin, pins):
    """The subcircuit's pin for a database pin, whose buses use [] where the kit's CDL may use <>."""
    if pin in pins:
        return pin
    angle = re.sub(r"\[(\d+)\]$", r"<\1>", pin)
    if angle in pins:
        return angle
    folded = {name.upper(): name for name in pins}
    return folded.get(pin.upper(), folded.get(angle.upper()))


def wrap(words):
    lines, line = [], words[0]
    for word in words[1:]:
        if len(line) + len(word) + 1 > LINE_WIDTH:
            lines.append(line)
            line = "+ " + word
        else:
            line += " " + word
    lines.append(line)
    return lines


def write_netlist(args):
    design, ports, instances = read_connections(args.connections)
    circuits = {}
    for path in args.cdl:
        circuits.update(read_subcircuits(path))
    for block in args.block:
        name, _, path = block.partition("=")
        block_circuits = read_subcircuits(path)
        if name not in block_circuits:
            fail(f"{path} defines no subcircuit {name}")
        circuits[name] = block_circuits[name]

    supplies = [port for port in ports if port["type"] in SUPPLY_TYPES]
    if {port["name"] for port in supplies} != {"VDD", "VSS"}:
        fail(f"supply ports {sorted(port['name'] for port in supplies)}, expected VDD and VSS")
    ordered = [port for port in ports if port["type"] not in SUPPLY_TYPES] + sorted(supplies, key=lambda p: p["name"])

    nodes = Nodes()
    try:
        for port in ordered:
            nodes.port(port["net"], port["name"])
    except ValueError as error:
        fail(str(error))

    missing = sorted({inst["master"] for inst in instances.values()} - set(circuits))
    if missing:
        fail(f"no subcircuit for {', '.join(missing)}")

    left_out = Counter()
    kept = Counter()
    body = []
    for name in sorted(instances):
        instance = instances[name]
        master = instance["master"]
        circuit = circuits[master]
        if circuit["elements"] == 0:
            left_out[master] += 1
            continue
        by_pin = {}
        for pin, net in instance["pins"].items():
            target = cdl_pin(pin, circuit["pins"])
            if target is None:
                fail(f"{name}: pin {pin} of {master} is not in its subcircuit")
            by_pin[target] = net
        absent = [pin for pin in circuit["pins"] if pin not in by_pin]
        if absent:
            fail(f"{name}: the database has no pin {', '.join(absent)} of {master}")
        words = ["X" + name.replace("\\", "")] + [nodes.node(by_pin[pin]) for pin in circuit["pins"]] + [master]
        body.extend(wrap(words))
        kept[master] += 1

    dropped = ", ".join(f"{master} x{count}" for master, count in sorted(left_out.items())) or "none"
    header = [
        f"* {design}: LVS netlist in CDL with supplies, generated by scripts/handoff/cdl.py",
        f"* from {args.source}",
        "* The cells, macros and blocks are the subcircuits of their own CDL, named only.",
        f"* {sum(kept.values())} instances of {len(kept)} subcircuits, {nodes.open} open pins",
        f"* left out, no devices in their subcircuits: {dropped}",
        "",
    ]
    lines = header + wrap([".SUBCKT", design] + [port["name"] for port in ordered]) + body + [".ENDS", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"cdl: {design}: {sum(kept.values())} instances of {len(kept)} subcircuits, "
          f"{len(ordered)} ports, {nodes.open} open pins, left out {dropped}")


def write_wrapper(args):
    """Includes for one run. A file that repeats subcircuits of an earlier one is
    included as a copy without them, since the reader refuses a second definition."""
    out = Path(args.out)
    seen = {}
    lines = [f"* LVS netlist of {args.top} for one run, written by scripts/handoff/cdl.py", ""]
    for path in args.include:
        circuits = read_subcircuits(path)
        repeated = [name for name in circuits if name.upper() in seen]
        differ = [name for name in repeated if seen[name.upper()] != circuits[name]]
        if differ:
            fail(f"{path} defines {', '.join(differ[:5])} otherwise than an earlier file")
        for name, circuit in circuits.items():
            seen.setdefault(name.upper(), circuit)
        if not repeated:
            lines.append(f'.INCLUDE "{Path(path).resolve()}"')
            continue
        rest = out.parent / f"{Path(path).stem}.rest.cdl"
        text = [f"* {Path(path).resolve()} without the {len(repeated)} subcircuits that an earlier include defines",
                f"* the same, written for this run by scripts/handoff/cdl.py", ""]
        for name, circuit in circuits.items():
            if name in repeated:
                continue
            text += wrap([".SUBCKT", name] + circuit["pins"]) + circuit["body"] + [".ENDS", ""]
        rest.write_text("\n".join(text))
        lines.append(f'.INCLUDE "{rest.resolve()}"')
        print(f"cdl: {Path(path).name}: {len(repeated)} subcircuits defined before, included from {rest.name}")
    out.write_text("\n".join(lines + [""]))


def compare_counts(path):
    """Matched and unmatched objects over every circuit pair of the deck's database,
    the circuits that differ or were not compared, and the unmatched nets and
    instances of each."""
    import klayout.db as db

    lvs = db.LayoutVsSchematic()
    lvs.read(str(path))
    xref = lvs.xref()
    matched = {db.NetlistCrossReference.Match, db.NetlistCrossReference.MatchWithWarning}
    counts = {kind: Counter() for kind in ("circuits", "devices", "nets", "instances", "pins")}
    differ, skipped, unmatched = [], [], {}
    for pair in xref.each_circuit_pair():
        name = (pair.first() or pair.second()).name
        ok = pair.status() in matched
        counts["circuits"][ok] += 1
        if pair.status() == db.NetlistCrossReference.Skipped:
            skipped.append(name)
        elif not ok:
            differ.append(name)
        for kind, pairs in (("devices", xref.each_device_pair(pair)), ("nets", xref.each_net_pair(pair)),
                            ("instances", xref.each_subcircuit_pair(pair)), ("pins", xref.each_pin_pair(pair))):
            for item in pairs:
                ok = item.status() in matched
                counts[kind][ok] += 1
                if kind in ("nets", "instances") and not ok:
                    for member in (item.first(), item.second()):
                        if member is not None and member.name:
                            unmatched.setdefault((name, kind), set()).add(member.name)
    return counts, differ, skipped, unmatched


def last_step(path):
    steps = [line.split(" : ", 1)[1].strip() for line in read_text(path).splitlines()
             if "Memory Usage" in line and " : " in line]
    return steps[-1] if steps else "none logged"


def read_text(path):
    return Path(path).read_text(errors="replace") if path and Path(path).is_file() else ""


def write_report(args):
    """The verdict of one run of the deck, from its exit status, its own log and its database."""
    folder = Path(args.dir)
    status_text = read_text(folder / "status.txt").strip()
    status = int(status_text) if status_text.lstrip("-").isdigit() else None
    usage = read_text(folder / "usage.txt").strip().splitlines()
    usage = usage[-1] if usage else "not measured"
    logs = sorted(path for path in (folder / "run").glob("*.log") if not path.name.startswith("lvs_run_"))
    log = read_text(logs[0]) if logs else ""
    databases = sorted((folder / "run").glob("*.lvsdb"))
    output = read_text(folder / "deck.log")
    errors = list(dict.fromkeys(line.strip() for line in (output + log).splitlines()
                                if "ERROR" in line and "Netlists don't match" not in line
                                and "Key errors" not in line))
    step = last_step(logs[0]) if logs else "none logged"

    print(f"lvs {args.level}: deck exit {status}, {usage}, last step: {step}")
    for line in errors[:10]:
        print(f"lvs {args.level}: {line}")
    if status == 124:
        print(f"lvs {args.level}: FAIL (timed out after {args.timeout} s, at: {step})")
        sys.exit(1)

    matched = "Congratulations! Netlists match." in log
    mismatch = "ERROR : Netlists don't match" in log
    if not databases or not (matched or mismatch):
        reason = errors[-1] if errors else f"no comparison in its log, at: {step}"
        print(f"lvs {args.level}: FAIL (the deck stopped, exit {status}: {reason})")
        sys.exit(1)

    counts, differ, skipped, unmatched = compare_counts(databases[0])
    with open(folder / "unmatched.txt", "w") as stream:
        for (circuit, kind), names in sorted(unmatched.items()):
            stream.writelines(f"{circuit} {kind} {name}\n" for name in sorted(names))
    for kind, count in counts.items():
        print(f"lvs {args.level}: {kind}: {count[True]} matched, {count[False]} not")
    for (circuit, kind), names in sorted(unmatched.items()):
        print(f"lvs {args.level}: {circuit}: {len(names)} unmatched {kind}, {', '.join(sorted(names)[:8])}")
    summary = ", ".join(f"{count[True]} {kind}" for kind, count in counts.items())
    if matched and status == 0 and not differ and not skipped:
        print(f"lvs {args.level}: PASS (netlists match: {summary})")
        return
    reasons = [f"{', '.join(differ)} differ"] if differ else []
    reasons += [f"{', '.join(skipped)} not compared"] if skipped else []
    print(f"lvs {args.level}: FAIL (netlists do not match: {'; '.join(reasons) or 'no circuit named'}, exit {status})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--connections", required=True)
    netlist.add_argument("--cdl", action="append", default=[], help="CDL whose subcircuits the cells use")
    netlist.add_argument("--block", action="append", default=[], help="NAME=CDL of a hardened block")
    netlist.add_argument("--source", required=True, help="database named in the header")
    netlist.add_argument("--out", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--include", action="append", required=True)
    wrapper.add_argument("--out", required=True)
    report = commands.add_parser("report")
    report.add_argument("--level", required=True)
    report.add_argument("--dir", required=True, help="folder of one run of the deck")
    report.add_argument("--timeout", type=int, required=True)
    args = parser.parse_args()
    {"netlist": write_netlist, "wrapper": write_wrapper, "report": write_report}[args.command](args)


if __name__ == "__main__":
    main()

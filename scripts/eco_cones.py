#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists of one level.

Every input of a register, clock gate, macro or partition and every output
port is compared by its cone, which ends at register and macro outputs,
input ports and constants. Registers keep their names, gates do not. The
cones are compared by function, not by structure: synthesis of the changed
RTL of release 1.1 restructured 2,310 cones of the top, of which 10 differ
in function. Each cone's function is simulated on shared random patterns of
the boundary, so a cone that differs is certain to, and one that agrees is
left to the equivalence check of the finished layout.

The gates of each changed cone are written as a plan for the router script,
which builds them in the layout. A net of the new netlist whose signature
equals one of the old netlist, driven by a gate that the layout still has,
is taken from the layout instead of being built again.
"""
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[()\[\]{}.,;:]|\S")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def read_liberty(paths):
    """Pin directions of every cell, and the cells that hold state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"inputs": set(), "outputs": set(), "state": False})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and pin is not None:
                (cell["outputs"] if match.group(1) == "output" else cell["inputs"]).add(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and pin is not None:
                cell["function"] = match.group(1)
                continue
            if re.match(r"\s*(ff|latch|statetable|memory)\s*[\(\{]", line):
                cell["state"] = True
    return cells


class Netlist:
    def __init__(self, path, library):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}
        self.library = library
        self.parse(Path(path).read_text())
        self.index()

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def expression():
            nonlocal position
            if tokens[position] == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits.extend(expression())
                position += 1
                return bits
            word = tokens[position]
            position += 1
            if "'" in word:
                width, value = word.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                return ["'" + bit for bit in digits.zfill(int(width))[-int(width):]]
            name = self.name(word)
            if tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] == ":":
                    high, low = int(index), int(tokens[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                position += 3
                return [f"{name}[{index}]"]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "endmodule"):
                position += 1
                if word == "module":
                    while tokens[position] != ";":
                        position += 1
                    position += 1
                continue
            if word in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(self.name(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    bits = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)] if width else [name]
                    if word == "input":
                        self.inputs.extend(bits)
                    elif word == "output":
                        self.outputs.extend(bits)
                continue
            if word == "assign":
                raise ValueError("assign statements are not expected in a mapped netlist")
            master = word
            instance = self.name(tokens[position + 1])
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = [] if tokens[position] == ")" else expression()
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position += 2
            self.instances[instance] = (master, pins)

    def cell(self, master):
        return self.library.get(master)

    def is_gate(self, master):
        cell = self.cell(master)
        return cell is not None and not cell["state"] and master.startswith("sg13g2_")

    def direction(self, master, pin):
        cell = self.cell(master)
        base = pin.split("[")[0]
        if cell is None:
            return None
        if pin in cell["outputs"] or base in cell["outputs"]:
            return "output"
        if pin in cell["inputs"] or base in cell["inputs"]:
            return "input"
        return None

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("'"):
                    continue
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("pin", instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def sinks(self):
        """Every input of a register, clock gate, macro or partition, and every output port."""
        found = {}
        for instance, (master, pins) in self.instances.items():
            if self.is_gate(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) != "output":
                    found[f"{instance}/{pin}"] = net
        for port in self.outputs:
            found[port] = port
        return found


class Cones:
    """Simulated values of every net on shared random patterns of the boundary.

    Each register output, input port and macro output gets the same patterns
    in both netlists, and a register's Q_N the complement of its Q, so that
    two cones that compute one function carry one signature. Part of the
    patterns lean to 0 or to 1, so that decoders of wide words see their
    all-zero and all-one cases.
    """

    def __init__(self, netlist, words):
        self.netlist = netlist
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.memo = {}
        self.functions = {}

    def pattern(self, key):
        seed = hashlib.sha256(repr(key).encode()).digest()
        stream = random.Random(seed)
        quarter = self.width // 4
        plain = stream.getrandbits(2 * quarter)
        zeros = stream.getrandbits(quarter) & stream.getrandbits(quarter) & stream.getrandbits(quarter)
        ones = stream.getrandbits(quarter) | stream.getrandbits(quarter) | stream.getrandbits(quarter)
        return plain | (zeros << (2 * quarter)) | (ones << (3 * quarter))

    def start(self, net):
        """The boundary that a net starts at, if it is not driven by a gate."""
        if net.startswith("'"):
            return ("const", net[1])
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        _, instance, pin = driver
        master = self.netlist.instances[instance][0]
        if master in TIES:
            return ("const", TIES[master])
        if not self.netlist.is_gate(master):
            return ("pin", instance, pin)
        return None

    def boundary_value(self, boundary):
        if boundary[0] == "const":
            return self.mask if boundary[1] == "1" else 0
        if boundary[0] == "pin" and boundary[2] == "Q_N":
            return ~self.pattern(("pin", boundary[1], "Q")) & self.mask
        return self.pattern(boundary)

    def function(self, master):
        if master not in self.functions:
            text = self.netlist.library[master]["function"]
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            self.functions[master] = compile(expression, master, "eval")
        return self.functions[master]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            boundary = self.start(current)
            if boundary is not None:
                self.memo[current] = self.boundary_value(boundary)
                stack.pop()
                continue
            _, instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            inputs = {name: bit for name, bit in pins.items() if self.netlist.direction(master, name) == "input"}
            missing = [bit for bit in inputs.values() if bit not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.memo[bit] for name, bit in inputs.items()}
            self.memo[current] = eval(self.function(master), {}, values) & self.mask
            stack.pop()
        return self.memo[net]


def reference(netlist, net, reused):
    """How the router finds a boundary or reused net in the layout."""
    if net in reused:
        return reused[net]
    if net.startswith("'"):
        return f"const:{net[1]}"
    driver = netlist.driver.get(net)
    if driver is None:
        raise ValueError(f"net {net} has no driver")
    if driver[0] == "port":
        return f"port:{net}"
    _, instance, pin = driver
    master = netlist.instances[instance][0]
    if master in TIES:
        return f"const:{TIES[master]}"
    return f"pin:{instance}:{pin}"


def read_layout(path):
    """Instances of a DEF and their masters."""
    instances = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    instances[words[1].replace("\\", "")] = words[2]
    return instances


def base_name(sink):
    return re.sub(r"\$[^/]*", "", sink.rsplit("/", 1)[0]) if "/" in sink else sink


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the release")
    parser.add_argument("--patched", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--layout", required=True, help="DEF of the released layout, whose gates may be reused")
    parser.add_argument("--expect", action="append", default=[],
                        help="register whose cone the change explains (name without its cell suffix)")
    parser.add_argument("--plan", help="plan of the new gates for the router")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--words", type=int, default=128, help="random patterns, in 64-bit words")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    base = Netlist(args.base, library)
    patched = Netlist(args.patched, library)
    base_cones = Cones(base, args.words)
    patched_cones = Cones(patched, args.words)
    print(f"eco cones: base {len(base.instances)} cells, patched {len(patched.instances)} cells, "
          f"{base_cones.width} patterns")

    base_sinks = base.sinks()
    patched_sinks = patched.sinks()
    only = sorted(set(base_sinks) ^ set(patched_sinks))
    for sink in only:
        print(f"eco cones: sink in one netlist only: {sink}")

    changed = []
    for sink in sorted(set(base_sinks) & set(patched_sinks)):
        if base_cones.value(base_sinks[sink]) != patched_cones.value(patched_sinks[sink]):
            changed.append(sink)

    # Nets of the release by their signature: a boundary first, else the
    # first gate other than a buffer that the layout still has with the same
    # function, since repair removes and resizes gates.
    layout = read_layout(args.layout)
    known = {}
    for net in sorted(base.driver):
        boundary = base_cones.start(net)
        if boundary is not None and boundary[0] in ("port", "pin"):
            known[base_cones.value(net)] = reference(base, net, {})
    for net in sorted(base.driver):
        driver = base.driver[net]
        if driver[0] != "pin" or base_cones.start(net) is not None:
            continue
        master = base.instances[driver[1]][0]
        if master.startswith("sg13g2_buf_") or driver[1] not in layout:
            continue
        if library.get(layout[driver[1]], {}).get("function") != library[master].get("function"):
            continue
        known.setdefault(base_cones.value(net), reference(base, net, {}))

    # gates of each changed cone, back to the boundary or to a net that the
    # release already has
    gates = {}
    reused = {}
    cone_sizes = {}
    for sink in changed:
        own = set()
        stack = [patched_sinks[sink]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if patched_cones.start(net) is not None:
                continue
            signature = patched_cones.value(net)
            if signature in known:
                reused[net] = known[signature]
                continue
            _, instance, _ = patched.driver[net]
            own.add(instance)
            master, pins = patched.instances[instance]
            for name, bit in pins.items():
                if patched.direction(master, name) == "input":
                    stack.append(bit)
        cone_sizes[sink] = len(own)
        for instance in own:
            gates[instance] = patched.instances[instance]

    unexplained = [sink for sink in changed if base_name(sink) not in args.expect]
    for sink in changed:
        mark = "" if sink not in unexplained else "  (not explained by the change)"
        print(f"eco cones: changed {sink}: {cone_sizes[sink]} new gates{mark}")
    print(f"eco cones: {len(changed)} changed cones, {len(gates)} new gates, {len(reused)} nets taken from the layout")

    if args.plan:
        new_net = {}
        for instance in sorted(gates):
            master, pins = gates[instance]
            for name, bit in pins.items():
                if patched.direction(master, name) == "output":
                    new_net[bit] = f"new:{args.prefix}n{len(new_net)}"

        def target(bit):
            return new_net.get(bit) or reference(patched, bit, reused)

        lines = []
        for instance in sorted(gates):
            master, pins = gates[instance]
            connections = " ".join("{%s %s}" % (name, target(bit)) for name, bit in sorted(pins.items()) if bit)
            lines.append(f"cell {{{args.prefix}{instance.strip('_')}}} {master} {connections}")
        for sink in changed:
            instance, pin = sink.rsplit("/", 1)
            lines.append(f"sink {{{instance}}} {pin} {target(patched_sinks[sink])}")
        Path(args.plan).write_text("\n".join(lines) + "\n")

    missing = [name for name in args.expect if name not in {base_name(sink) for sink in changed}]
    for name in missing:
        print(f"eco cones: expected change not found: {name}")
    if only or unexplained or missing:
        print(f"eco cones: FAIL ({len(unexplained)} changed cones not explained, {len(missing)} expected changes "
              f"not found, {len(only)} sinks in one netlist only)")
        return 1
    print("eco cones: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

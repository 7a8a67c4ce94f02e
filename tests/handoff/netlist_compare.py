#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY = ("POWER", "GROUND")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


class ParseError(Exception):
    pass


def plain(name):
    """A name as both the database and an escaped Verilog identifier spell it."""
    return name.replace("\\", "")


def kind(master):
    if master == "sg13g2_antennanp":
        return "diodes"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_dly"):
        return "delay cells"
    return "other cells"


def read_connections(path):
    design = None
    ports, instances, pins = {}, {}, {}
    masters = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "port" and len(words) == 5:
            ports[plain(words[1])] = (words[3], plain(words[4]))
        elif words[0] == "inst" and len(words) == 4:
            instances[plain(words[1])] = words[2]
        elif words[0] == "pin" and len(words) == 6:
            instance = plain(words[1])
            masters[instances[instance]][words[2]] = words[3]
            pins[(instance, words[2])] = (words[3], plain(words[5]))
        else:
            raise ParseError(f"{path} line {number}: {line}")
    if design is None:
        raise ParseError(f"{path}: no design line")
    return design, ports, instances, pins, masters


class Netlist:
    def __init__(self, text, masters):
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ParseError(f"unreadable text at {text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup not in ("space", "comment"):
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value))
        self.index = 0
        self.masters = masters
        self.vectors = {}
        self.port_order = []
        self.directions = {}
        self.instances = {}
        self.connections = {}
        self.aliases = []
        self.module = None

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise ParseError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def number(self):
        kind_, value = self.tokens[self.index]
        if kind_ != "number":
            raise ParseError(f"expected a number, found {value!r}")
        self.index += 1
        return int(value)

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits_of(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        """Bits of an expression, most significant first; constants as 'constant ...'."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                    count = self.number()
                    self.take("{")
                    inner = self.expression()
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind_, value = self.tokens[self.index]
        self.index += 1
        if kind_ == "constant":
            width, digits = value.split("'")
            return [f"constant {digits}"] * (int(width) if width else 1)
        if kind_ not in ("name", "escaped"):
            raise ParseError(f"unexpected {value!r} in an expression")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits_of(value, high, low)
            self.take("]")
            return [f"{value}[{high}]"]
        if value in self.vectors:
            return self.bits_of(value, *self.vectors[value])
        return [value]

    def declaration(self, keyword):
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                self.vectors[name] = span
            if keyword != "wire":
                self.directions[name] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, master):
        name = self.take()
        if name in self.instances:
            raise ParseError(f"instance {name} twice")
        self.instances[name] = master
        terminals = self.masters.get(master)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if bits:
                if terminals is not None and pin not in terminals:
                    indices = sorted((int(terminal[len(pin) + 1:-1]) for terminal in terminals
                                      if re.fullmatch(re.escape(pin) + r"\[\d+\]", terminal)), reverse=True)
                    if len(indices) != len(bits):
                        raise ParseError(f"{name}.{pin}: {len(bits)} bits for {len(indices)} pins")
                    for index, bit in zip(indices, bits):
                        self.connections[(name, f"{pin}[{index}]")] = bit
                elif len(bits) == 1:
                    self.connections[(name, pin)] = bits[0]
                else:
                    raise ParseError(f"{name}.{pin}: {len(bits)} bits on one pin")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def parse(self):
        self.take("module")
        self.module = self.take()
        self.take("(")
        while self.peek() != ")":
            self.port_order.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise ParseError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                self.instance(word)
        if self.index != len(self.tokens):
            raise ParseError(f"text after endmodule: {self.peek()!r}")


class Nets:
    """Names that assigns join into one net."""

    def __init__(self, pairs):
        self.parent = {}
        for left, right in pairs:
            self.parent[self.find(left)] = self.find(right)
        self.members = defaultdict(set)
        for name in list(self.parent):
            self.members[self.find(name)].add(name)

    def find(self, name):
        while self.parent.get(name, name) != name:
            name = self.parent[name]
        return name

    def names(self, name):
        root = self.find(name)
        return self.members.get(root, set()) | {root, name}


def flow_kinds(path):
    """Instances of another netlist of the level, by name, for the count of what was added."""
    text = Path(path).read_text()
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found[plain(match.group(2))] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description="a netlist against the connections of its database")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--connections", required=True, help="dump of the final database")
    parser.add_argument("--supply", action="store_true", help="the netlist carries the supply pins")
    parser.add_argument("--reference", help="the flow's own netlist, to count what was added")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    def fail(reason):
        print(f"netlist {args.label}: FAIL ({reason})")
        sys.exit(1)

    try:
        design, db_ports, db_instances, db_pins, masters = read_connections(args.connections)
        netlist = Netlist(Path(args.netlist).read_text(), masters)
        netlist.parse()
    except (OSError, ParseError, IndexError, ValueError, KeyError) as error:
        fail(f"input unread: {error}")

    signal_masters = {master for master, terminals in masters.items()
                      if any(sig not in SUPPLY for sig in terminals.values())}
    wanted = {name: master for name, master in db_instances.items() if master in signal_masters}
    left_out = Counter(master for master in db_instances.values() if master not in signal_masters)
    nets = Nets(netlist.aliases)

    problems = []
    if netlist.module != design:
        problems.append(f"module {netlist.module}, database {design}")

    missing = sorted(set(wanted) - set(netlist.instances))
    extra = sorted(set(netlist.instances) - set(wanted))
    other_master = sorted(name for name in set(wanted) & set(netlist.instances)
                          if wanted[name] != netlist.instances[name])
    if missing:
        problems.append(f"{len(missing)} of the database's instances missing ("
                        + ", ".join(f"{name} {wanted[name]}" for name in missing[:3]) + ")")
    if extra:
        problems.append(f"instances not in the database: {len(extra)} ("
                        + ", ".join(f"{name} {netlist.instances[name]}" for name in extra[:3]) + ")")
    if other_master:
        problems.append(f"instances of another master: {len(other_master)} ("
                        + ", ".join(f"{name} {netlist.instances[name]} for {wanted[name]}"
                                    for name in other_master[:3]) + ")")

    # pin to net, both ways
    expected = {key: net for key, (sig, net) in db_pins.items()
                if key[0] in wanted and net != "-" and (args.supply or sig not in SUPPLY)}
    wrong, unconnected, surplus = [], [], []
    for key, net in expected.items():
        if key[0] not in netlist.instances:
            continue
        found = netlist.connections.get(key)
        if found is None:
            unconnected.append(key)
        elif net not in nets.names(found):
            wrong.append((key, found, net))
    for key, found in netlist.connections.items():
        if key[0] in wanted and key not in expected:
            surplus.append((key, found))
    if unconnected:
        problems.append(f"pins open that the database connects: {len(unconnected)} ("
                        + ", ".join("/".join(key) for key in unconnected[:3]) + ")")
    if wrong:
        problems.append(f"pins on another net: {len(wrong)} ("
                        + ", ".join(f"{'/'.join(key)} on {found} for {net}" for key, found, net in wrong[:3]) + ")")
    if surplus:
        problems.append(f"pins connected that the database leaves open: {len(surplus)} ("
                        + ", ".join(f"{'/'.join(key)} on {found}" for key, found in surplus[:3]) + ")")

    # ports
    port_bits = {}
    for name in netlist.port_order:
        for bit in ([name] if name not in netlist.vectors else netlist.bits_of(name, *netlist.vectors[name])):
            port_bits[bit] = netlist.directions.get(name)
    wanted_ports = {name: net for name, (sig, net) in db_ports.items() if args.supply or sig not in SUPPLY}
    if set(port_bits) != set(wanted_ports):
        difference = sorted(set(port_bits) ^ set(wanted_ports))
        problems.append(f"ports unlike the database's: {len(difference)} ({', '.join(difference[:3])})")
    port_nets = [name for name, net in wanted_ports.items()
                 if name in port_bits and net != "-" and net not in nets.names(name)]
    if port_nets:
        problems.append(f"ports on another net: {len(port_nets)} ({', '.join(sorted(port_nets)[:3])})")

    if problems:
        fail("; ".join(problems))

    kinds = Counter(kind(master) for master in wanted.values())
    summary = [f"{len(wanted)} instances ({', '.join(f'{count} {name}' for name, count in sorted(kinds.items()))})",
               f"{len(expected)} pin connections, {len(wanted_ports)} ports",
               f"left out {sum(left_out.values())} ({', '.join(f'{count} {master}' for master, count in sorted(left_out.items()))})"]
    if args.reference:
        try:
            reference = flow_kinds(args.reference)
        except OSError as error:
            fail(f"reference unread: {error}")
        added = Counter(kind(wanted[name]) for name in set(wanted) - set(reference))
        dropped = len(set(reference) - set(wanted))
        summary.append(f"{sum(added.values())} more than the flow's netlist ("
                       + (", ".join(f"{count} {name}" for name, count in sorted(added.items())) or "none")
                       + (f", {dropped} of its instances not here" if dropped else "") + ")")
    print(f"netlist {args.label}: PASS ({'; '.join(summary)})")


if __name__ == "__main__":
    main()

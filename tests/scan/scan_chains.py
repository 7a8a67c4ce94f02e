#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def parse_range(items, position):
    if items[position] != "[":
        return None, position
    msb = int(items[position + 1])
    lsb = int(items[position + 3])
    return (msb, lsb), position + 5


def parse_modules(path, keep_instances=True):
    """Modules of a file: ports with direction and range, instances with
    their pin connections as lists of net bits, most significant first."""
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        position += 2
        while items[position] != ";":
            position += 1
        position += 1
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                if items[position] in ("wire", "reg"):
                    position += 1
                span, position = parse_range(items, position)
                while True:
                    name = items[position]
                    if word != "wire":
                        module.ports[name] = word
                    if span:
                        module.ranges[name] = span
                    position += 1
                    if items[position] == ",":
                        position += 1
                        continue
                    break
                while items[position] != ";":
                    position += 1
                position += 1
            elif word == "assign":
                lhs, position = parse_expression(items, position + 1)
                position += 1
                rhs, position = parse_expression(items, position)
                module.assigns.append((lhs, rhs))
                position += 1
            elif keep_instances and is_name(word) and position + 1 < len(items) \
                    and is_name(items[position + 1]) and items[position + 2] == "(":
                cell = word
                name = items[position + 1]
                position += 3
                pins = {}
                while items[position] != ")":
                    if items[position] == ",":
                        position += 1
                        continue
                    pin = items[position + 1]
                    position += 3
                    if items[position] == ")":
                        pins[pin] = None
                    else:
                        pins[pin], position = parse_expression(items, position)
                    position += 1
                position += 1
                module.instances.append((cell, name, pins))
            else:
                position += 1
        modules[module.name] = module
        position += 1
    return modules


def is_name(word):
    return bool(SIMPLE_NAME.match(word)) or word.startswith("\\")


def parse_expression(items, position):
    """An expression as a list of terms: (name, index) or (name, None) or
    ('const', value). Concatenations keep their order."""
    if items[position] == "{":
        terms = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            inner, position = parse_expression(items, position)
            terms.extend(inner)
        return terms, position + 1
    word = items[position]
    if "'" in word:
        return [("const", word)], position + 1
    position += 1
    if position < len(items) and items[position] == "[" and not word.startswith("\\"):
        index = int(items[position + 1])
        return [(word, index)], position + 3
    return [(word, None)], position


class Level:
    """Connectivity of one netlist module, with aliases from assign merged."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(self.bits(lhs), self.bits(rhs)):
                self.union(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        for cell, name, connections in module.instances:
            declaration = library.get(cell)
            if declaration is None:
                raise SystemExit(f"no model of cell {cell} ({name})")
            bits = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                direction = declaration.ports.get(pin)
                if direction is None:
                    raise SystemExit(f"{cell} has no pin {pin}")
                names = self.pin_bits(declaration, pin)
                for bit_name, net in zip(names, self.bits(expression)):
                    if net is None:
                        continue
                    bits[bit_name] = net
                    if direction == "output":
                        self.drivers[net].append((name, bit_name))
                    else:
                        self.loads[net].append((name, bit_name))
            self.pins[name] = (cell, bits)
        self.port_bits = defaultdict(list)
        for port, direction in module.ports.items():
            for bit_name in self.pin_bits(module, port):
                self.port_bits[self.find(bit_name)].append((bit_name, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, left, right):
        if left is None or right is None:
            return
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def pin_bits(declaration, pin):
        span = declaration.ranges.get(pin)
        if span is None:
            return [pin]
        step = -1 if span[0] >= span[1] else 1
        return [f"{pin}[{index}]" for index in range(span[0], span[1] + step, step)]

    def bits(self, expression):
        result = []
        for name, index in expression:
            if name == "const":
                result.append(None)
            elif index is not None:
                result.append(self.find(f"{name}[{index}]"))
            elif name in self.module.ranges:
                result.extend(self.find(bit) for bit in self.pin_bits(self.module, name))
            else:
                result.append(self.find(name.rstrip()))
        return result


def trace_sinks(level, net, scan_data, scan_in, scan_out):
    """Chain sinks reached from a net through buffers and inverters: scan
    data pins of flops, scan inputs of hardened blocks and scan output ports,
    each with the parity of the inverters passed."""
    sinks = []
    seen = set()
    queue = [(net, 0)]
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for port, direction in level.port_bits.get(current, []):
            if direction == "output" and port.startswith(scan_out + "["):
                sinks.append(("port", port, parity))
        for instance, pin in level.loads.get(current, []):
            cell, bits = level.pins[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted = 1 if INVERTER.match(cell) else 0
                for output_pin, output_net in bits.items():
                    if level.library[cell].ports.get(output_pin) == "output":
                        queue.append((output_net, parity ^ inverted))
            elif pin == scan_data and scan_data in level.library[cell].ports:
                sinks.append(("flop", instance, parity))
            elif cell in level.blocks and pin.startswith(scan_in + "["):
                sinks.append(("block", (instance, pin), parity))
    return sinks


def trace_level(levels, name, options, memo):
    """Every chain of a module, keyed by its scan input bit: the flops in
    shift order, each as (path, inversion into it), the output bit and the
    inversion into it."""
    if name in memo:
        return memo[name]
    level = levels[name]
    chains = {}
    for bit_name in Level.pin_bits(level.module, options.scan_in):
        net = level.find(bit_name)
        elements = []
        while True:
            sinks = trace_sinks(level, net, options.scan_data, options.scan_in, options.scan_out)
            if len(sinks) != 1:
                found = ", ".join(f"{kind} {target}" for kind, target, _ in sinks) or "nothing"
                raise SystemExit(f"{name}: chain from {bit_name} has {len(sinks)} successors "
                                 f"after {len(elements)} flops: {found}")
            kind, target, parity = sinks[0]
            if kind == "port":
                chains[bit_name] = (elements, target, parity)
                break
            if kind == "flop":
                elements.append(([target], parity))
                cell, bits = level.pins[target]
                net = bits.get("Q")
                if net is None:
                    raise SystemExit(f"{name}: scan flop {target} drives nothing")
            else:
                instance, pin = target
                cell, bits = level.pins[instance]
                inner_elements, inner_out, inner_parity = trace_level(levels, cell, options, memo)[pin]
                first = True
                for path, inversion in inner_elements:
                    elements.append(([instance] + path, inversion ^ (parity if first else 0)))
                    first = False
                if not inner_elements:
                    raise SystemExit(f"{name}: empty chain in {instance}")
                net = bits.get(inner_out)
                if net is None:
                    raise SystemExit(f"{name}: {instance}.{inner_out} is open")
                pending = inner_parity
                after = trace_sinks(level, net, options.scan_data, options.scan_in, options.scan_out)
                if len(after) != 1:
                    raise SystemExit(f"{name}: {instance}.{inner_out} has {len(after)} successors")
                kind, target, parity = after[0]
                parity ^= pending
                if kind == "port":
                    chains[bit_name] = (elements, target, parity)
                    break
                raise SystemExit(f"{name}: {instance}.{inner_out} continues into {target}")
    memo[name] = chains
    return chains


def stitched_lengths(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan stitch: \d+ flops in \d+ chains of ([\d, ]+)", line)
            if match:
                return [int(value) for value in match.group(1).split(",")]
    raise SystemExit(f"no stitch report in {path}")


CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


def reference(path):
    parts = []
    for part in path:
        if SIMPLE_NAME.match(part):
            parts.append(part)
        else:
            parts.append("\\" + part.lstrip("\\") + " ")
    return ".".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--scan-in", dest="scan_in", default="scan_in")
    parser.add_argument("--scan-out", dest="scan_out", default="scan_out")
    parser.add_argument("--scan-data", dest="scan_data", default="SCD")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--stitched", action="append", default=[],
                        help="MODULE=LOG: the stitch report of a level, whose lengths must match")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--include", required=True)
    options = parser.parse_args()

    library = {}
    for path in options.cells:
        library.update(parse_modules(path, keep_instances=False))
    netlist = {}
    for path in options.netlist:
        netlist.update(parse_modules(path))
    library.update(netlist)

    levels = {}
    for name, module in netlist.items():
        level = Level(module, library)
        level.blocks = set(netlist)
        levels[name] = level
    if options.top not in levels:
        raise SystemExit(f"no module {options.top}")

    memo = {}
    chains = trace_level(levels, options.top, options, memo)
    errors = []

    # chain lengths against the rules and the stitch reports
    lengths = {}
    for module_name, module_chains in memo.items():
        lengths[module_name] = [len(elements) for elements, _, _ in module_chains.values()
                                if all(len(path) == 1 for path, _ in elements)]
    for item in options.stitched:
        module_name, log = item.split("=", 1)
        expected = stitched_lengths(log)
        own = lengths.get(module_name, [])
        if sorted(own) != sorted(expected):
            errors.append(f"{module_name}: the netlist has chains of {own}, the stitch report {expected}")
    for bit, (elements, out_port, _) in chains.items():
        if len(elements) > options.max_length:
            errors.append(f"{bit}: {len(elements)} flops, more than {options.max_length}")
        if out_port.split("[")[1] != bit.split("[")[1]:
            errors.append(f"{bit} ends at {out_port}")
    seen = {}
    for bit, (elements, _, _) in chains.items():
        for path, _ in elements:
            key = tuple(path)
            if key in seen:
                errors.append(f"{reference(path)} is in {seen[key]} and {bit}")
            seen[key] = bit

    order = sorted(chains, key=lambda bit: int(bit.split("[")[1].rstrip("]")))
    longest = max(len(chains[bit][0]) for bit in order)
    with open(options.chains, "w") as handle:
        for bit in order:
            elements, out_port, out_parity = chains[bit]
            inverted = sum(parity for _, parity in elements) + out_parity
            handle.write(f"{bit} {out_port} {len(elements)} flops, {inverted} inversions\n")
            for position, (path, parity) in enumerate(elements):
                handle.write(f"  {position} {'~' if parity else ''}{' '.join(path)}\n")

    with open(options.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(order)};\n")
        handle.write(f"localparam int MAX_LENGTH = {longest};\n")
        lengths_text = ", ".join(str(len(chains[bit][0])) for bit in order)
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths_text}}};\n")
        masks = []
        for bit in order:
            elements, _, out_parity = chains[bit]
            value = sum(parity << position for position, (_, parity) in enumerate(elements))
            value |= out_parity << len(elements)
            masks.append(f"{longest + 1}'h{value:x}")
        handle.write(f"localparam logic [MAX_LENGTH:0] LINK_INVERT [CHAINS] = '{{{', '.join(masks)}}};\n\n")

        for pin, array in (("D", "flop_d"), ("Q", "flop_q"), ("CLK", "flop_clock"), ("SCE", "flop_enable")):
            handle.write(f"task automatic sample_{array}(output logic [MAX_LENGTH-1:0] value [CHAINS]);\n")
            for chain, bit in enumerate(order):
                for position, (path, _) in enumerate(chains[bit][0]):
                    target = reference([options.instance] + path)
                    handle.write(f"  value[{chain}][{position}] = {target}.{pin};\n")
            handle.write("endtask\n\n")

        macros = []
        def collect(module_name, prefix):
            for cell, name, _ in netlist[module_name].instances:
                if cell in netlist:
                    collect(cell, prefix + [name])
                elif cell.startswith("RM_IHPSG13"):
                    ranges = library[cell].ranges
                    macros.append((prefix + [name], ranges["A_DOUT"][0] + 1, 2 ** (ranges["A_ADDR"][0] + 1)))
        collect(options.top, [options.instance])

        # Functional enables of the clock gates are held low through every
        # shift, so that a gate passes the shift clock through its test
        # enable alone. The phase gates, whose test enable is tied low, are
        # left alone.
        gates = []
        def collect_gates(module_name, prefix):
            instances = netlist[module_name].instances
            tied_low = {tuple(connections["L_LO"][0]) for cell, _, connections in instances
                        if cell.startswith("sg13g2_tielo") and connections.get("L_LO")}
            for cell, name, connections in instances:
                if cell in netlist:
                    collect_gates(cell, prefix + [name])
                elif CLOCK_GATE.match(cell):
                    test_enable = connections.get("SCE") or [("const", "1'b0")]
                    term = test_enable[0]
                    if term[0] == "const" and int(term[1].split("'")[1][1:] or "0", 16) == 0:
                        continue
                    if tuple(term) in tied_low:
                        continue
                    gates.append(prefix + [name])
        collect_gates(options.top, [options.instance])
        handle.write(f"localparam int CLOCK_GATES = {len(gates)};\n")
        # The enable is forced inside the cell, after its input pin, since a
        # force on the pin would force the whole net and with it the register
        # that drives it, which may stand in a chain.
        for task, statement in (("hold_enables", "force {}.delayed_GATE = 1'b0;"),
                                ("free_enables", "release {}.delayed_GATE;")):
            handle.write(f"task automatic {task}();\n")
            for path in gates:
                handle.write("  " + statement.format(reference(path)) + "\n")
            handle.write("endtask\n\n")

        handle.write("task automatic preload_macros(input int seed);\n")
        for path, width, words in macros:
            target = reference(path) + ".i_SRAM_1P_behavioral_bm_bist"
            handle.write(f"  for (int word = 0; word < {words}; word++) "
                         f"{target}.memory[word] = {width}'(macro_word(seed, word));\n")
            handle.write(f"  {target}.dr_r = {width}'(macro_word(seed, {words}));\n")
        handle.write("endtask\n")

    for bit in order:
        elements, out_port, _ = chains[bit]
        print(f"chain {bit} -> {out_port}: {len(elements)} flops")
    for module_name, own in lengths.items():
        print(f"{module_name}: chains of {', '.join(str(value) for value in own)}")
    if errors:
        for error in errors:
            print(f"error: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from scan_chains import Level, parse_modules, reference  # noqa: E402

RESET_PINS = ("RESET_B", "SET_B")


def constant_cells(library):
    return {name for name, module in library.items()
            if module.ports and all(direction == "output" for direction in module.ports.values())}


def reset_registers(level, library, constants):
    """Registers of one module whose reset or set pin is driven by logic,
    not by a tie cell or a literal."""
    registers = []
    for cell, name, _ in level.module.instances:
        declaration = library[cell]
        if "Q" not in declaration.ports or not any(pin in declaration.ports for pin in RESET_PINS):
            continue
        bits = level.pins[name][1]
        for pin in RESET_PINS:
            net = bits.get(pin)
            if net is None:
                continue
            drivers = level.drivers.get(net, [])
            if drivers and all(level.pins[driver][0] in constants for driver, _ in drivers):
                continue
            registers.append(name)
            break
    return registers


def read_data_registers(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if words and not words[0].startswith("#"):
                if len(words) < 3:
                    raise SystemExit(f"{path}: no reason for {line.strip()}")
                entries.append((words[0], words[1]))
    return entries


def is_register(instance, name):
    """The netlist names a register NAME$_TYPE_, one bit NAME[i]...$_TYPE_."""
    base = instance.lstrip("\\").split("$")[0]
    return base == name or base.startswith(name + "[")


def main():
    parser = argparse.ArgumentParser(description="registers with a reset in a netlist, as a bench include")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--data", help="lines MODULE REGISTER REASON: registers that may take unknown memory data")
    parser.add_argument("--include", required=True)
    options = parser.parse_args()

    library = {}
    for path in options.cells:
        library.update(parse_modules(path, keep_instances=False))
    netlist = {}
    for path in options.netlist:
        netlist.update(parse_modules(path))
    library.update(netlist)
    if options.top not in netlist:
        raise SystemExit(f"no module {options.top}")
    constants = constant_cells(library)

    own = {name: reset_registers(Level(module, library), library, constants) for name, module in netlist.items()}

    data_entries = read_data_registers(options.data) if options.data else []
    data = {name: [] for name in netlist}
    for module_name, register in data_entries:
        if module_name not in own:
            raise SystemExit(f"no module {module_name}")
        found = [instance for instance in own[module_name] if is_register(instance, register)]
        if not found:
            raise SystemExit(f"no register {register} with a reset in {module_name}")
        data[module_name].extend(found)
    for module_name, found in data.items():
        own[module_name] = [instance for instance in own[module_name] if instance not in set(found)]

    # every copy of a hardened block counts
    paths = {"reset": [], "data": []}
    counts = {}

    def collect(module_name, prefix):
        paths["reset"].extend(prefix + [register] for register in own[module_name])
        paths["data"].extend(prefix + [register] for register in data[module_name])
        counts[module_name] = counts.get(module_name, 0) + len(own[module_name])
        for cell, name, _ in netlist[module_name].instances:
            if cell in netlist:
                collect(cell, prefix + [name])

    collect(options.top, [options.instance])
    if not paths["reset"]:
        raise SystemExit("no register with a reset")

    with open(options.include, "w") as handle:
        for kind in ("reset", "data"):
            size = f"{kind.upper()}_REGISTERS"
            handle.write(f"localparam int {size} = {len(paths[kind])};\n\n")
            handle.write(f"function automatic logic [{size}:0] {kind}_register_states();\n")
            handle.write(f"  {kind}_register_states[{size}] = 1'b0;\n")
            for index, path in enumerate(paths[kind]):
                handle.write(f"  {kind}_register_states[{index}] = {reference(path)}.Q;\n")
            handle.write("endfunction\n\n")
            handle.write(f"function automatic string {kind}_register_name(int index);\n  case (index)\n")
            for index, path in enumerate(paths[kind]):
                name = "/".join(part.lstrip("\\") for part in path[1:]).replace("\\", "\\\\").replace('"', '\\"')
                handle.write(f"    {index}: return \"{name}\";\n")
            handle.write("    default: return \"\";\n  endcase\nendfunction\n\n")

    for module_name in sorted(own):
        print(f"{module_name}: {len(own[module_name])} registers with a reset, "
              f"{counts.get(module_name, 0)} in all its copies")
    print(f"registers with a reset: {len(paths['reset'])} checked, {len(paths['data'])} that take memory data")


if __name__ == "__main__":
    main()

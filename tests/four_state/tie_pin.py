#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def main():
    parser = argparse.ArgumentParser(description="copy of netlists with one pin of one register tied to a constant")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--register", required=True, help="register name as in the RTL, such as u_block.valid")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True, help="such as 1'b1")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for path in options.netlist:
        shutil.copy(path, options.out)

    # the written netlists name a register NAME$_TYPE_ as an escaped identifier
    instance = re.compile(r"^\s*(\w+)\s+\\" + re.escape(options.register) + r"(\$\S*)?\s+\(", re.M)
    module_start = re.compile(r"^module\s+" + re.escape(options.module) + r"\b", re.M)
    for path in options.netlist:
        target = os.path.join(options.out, os.path.basename(path))
        with open(target) as handle:
            text = handle.read()
        start = module_start.search(text)
        if not start:
            continue
        end = text.index("endmodule", start.end())
        matches = list(instance.finditer(text, start.end(), end))
        if len(matches) != 1:
            raise SystemExit(f"{len(matches)} instances of {options.register} in {options.module}")
        match = matches[0]
        close = text.index(");", match.end())
        connection = re.compile(r"\." + re.escape(options.pin) + r"\s*\(([^()]*)\)")
        pin = connection.search(text, match.end(), close)
        if not pin:
            raise SystemExit(f"{match.group(0).strip()} has no pin {options.pin}")
        print(f"{os.path.basename(path)}: {options.register} ({match.group(1)}) pin {options.pin} "
              f"moved from {pin.group(1).strip()} to {options.value}")
        text = text[:pin.start(1)] + options.value + text[pin.end(1):]
        with open(target, "w") as handle:
            handle.write(text)
        return
    raise SystemExit(f"no module {options.module}")


if __name__ == "__main__":
    main()

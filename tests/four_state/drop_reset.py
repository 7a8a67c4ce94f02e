#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def main():
    parser = argparse.ArgumentParser(description="copy of the RTL with the reset of one register removed")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--file", required=True, help="file name of the register's module")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    for path in options.rtl:
        shutil.copy(path, options.out)
    target = os.path.join(options.out, options.file)
    with open(target) as handle:
        lines = handle.readlines()

    # the first assignment of the register inside a reset branch
    assignment = re.compile(r"^\s*" + re.escape(options.register) + r"\s*<=")
    reset_indent = None
    removed = None
    for number, line in enumerate(lines):
        indent = len(line) - len(line.lstrip())
        if reset_indent is not None and indent == reset_indent and line.lstrip().startswith("end"):
            reset_indent = None
        if re.search(r"\bif \(!\w*rst\w*\) begin", line):
            reset_indent = indent
        elif reset_indent is not None and assignment.match(line):
            removed = number
            break
    if removed is None:
        raise SystemExit(f"no reset of {options.register} in {options.file}")
    print(f"{options.file}:{removed + 1}: removed '{lines[removed].strip()}'")
    del lines[removed]
    with open(target, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The first two instances of the master, in the netlist's order, whose nets on
# the pin differ exchange those nets. Everything else is written as it was.


def logical_lines(text):
    lines = []
    for line in text.splitlines():
        if line.startswith("+") and lines:
            lines[-1].append(line)
        else:
            lines.append([line])
    return lines


def subcircuit_pins(path, master):
    for group in logical_lines(Path(path).read_text()):
        words = " ".join(line.lstrip("+") for line in group).split()
        if len(words) > 1 and words[0].upper() == ".SUBCKT" and words[1] == master:
            return words[2:]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cdl", required=True)
    parser.add_argument("--cell-cdl", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = subcircuit_pins(args.cell_cdl, args.master)
    if pins is None or args.pin not in pins:
        sys.exit(f"swap: {args.cell_cdl} has no pin {args.pin} of {args.master}")
    index = pins.index(args.pin) + 1

    groups = logical_lines(Path(args.cdl).read_text())
    chosen = []
    for number, group in enumerate(groups):
        words = " ".join(line.lstrip("+") for line in group).split()
        if len(words) == len(pins) + 2 and words[0].startswith("X") and words[-1] == args.master:
            if all(words[index] != other[1][index] for other in chosen):
                chosen.append((number, words))
        if len(chosen) == 2:
            break
    if len(chosen) < 2:
        sys.exit(f"swap: fewer than two {args.master} instances with different nets on {args.pin}")

    (first, first_words), (second, second_words) = chosen
    first_words[index], second_words[index] = second_words[index], first_words[index]
    groups[first] = [" ".join(first_words)]
    groups[second] = [" ".join(second_words)]
    Path(args.out).write_text("\n".join(line for group in groups for line in group) + "\n")
    print(f"swapped {args.pin} of {first_words[0][1:]} (now {first_words[index]}) "
          f"and {second_words[0][1:]} (now {second_words[index]})")
    print(f"instances {first_words[0][1:]} {second_words[0][1:]}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Which pixel counters a pixels run of the system bench found wrong in the
two steps that take every counter to 0xFFFF and hit it there.

The run must have failed, and the HIT_COUNT registers named by the errors of
each step must be exactly the pixels given for it. Any other error in those
steps, a run stopped at the bench's error limit (which would leave the list
incomplete) or a missing step fails the check. Errors of earlier steps are
counted and shown, not judged.

    saturation_errors.py LOG --first PIXELS --second PIXELS

PIXELS is a comma-separated list of pixel numbers (16 * column + row), or
'none'.
"""
import argparse
import re
import sys

FIRST_STEP = "every pixel counter from 0xFFFC, 0xFFFD or 0xFFFE to 0xFFFF by counted hits"
SECOND_STEP = "two further hits on every pixel counter at 0xFFFF"
STEP = re.compile(r"^\s*[0-9.]+ ns (.*)$")
ERROR = re.compile(r"^ERROR\s.*?cycle \d+: (.*)$")
READ = re.compile(r"^read of ([0-9a-f]{3}) gave ([0-9a-f]{8}), expected ")

# the partitions' registers: 0x800 + 0x200 a partition, HIT_COUNT of its
# four columns from word 0x40, one word a row
PARTITION_BASE = 0x800


def hit_count_address(pixel):
    column, row = divmod(pixel, 16)
    return PARTITION_BASE + 0x200 * (column // 4) + 4 * (0x40 + 16 * (column % 4) + row)


def pixels(text):
    if text == "none":
        return set()
    return {int(item) for item in text.split(",")}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("log")
    parser.add_argument("--first", required=True, type=pixels)
    parser.add_argument("--second", required=True, type=pixels)
    args = parser.parse_args()

    pixel_of = {hit_count_address(p): p for p in range(256)}
    step = None
    seen = {FIRST_STEP: set(), SECOND_STEP: set()}
    steps_met = set()
    earlier = 0
    problems = []
    verdict = None
    stopped = False
    with open(args.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = STEP.match(line)
            if match:
                step = match.group(1)
                if step in seen:
                    steps_met.add(step)
                continue
            if line.startswith("stopping after"):
                stopped = True
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
            match = ERROR.match(line)
            if not match:
                continue
            if step not in seen:
                earlier += 1
                continue
            read = READ.match(match.group(1))
            if not read or int(read.group(1), 16) not in pixel_of:
                problems.append(f"an error in '{step}' that names no HIT_COUNT read: {match.group(1)}")
                continue
            seen[step].add(pixel_of[int(read.group(1), 16)])

    for name in (FIRST_STEP, SECOND_STEP):
        if name not in steps_met:
            problems.append(f"the step '{name}' is not in the log")
    if stopped:
        problems.append("the run stopped at the bench's error limit, so the list may be incomplete")
    if verdict != "BENCH FAIL":
        problems.append(f"the run ended with {verdict or 'no verdict'}, not BENCH FAIL")
    for name, expected in ((FIRST_STEP, args.first), (SECOND_STEP, args.second)):
        found = seen[name]
        print(f"'{name}': counters found wrong {sorted(found) or 'none'}, expected {sorted(expected) or 'none'}")
        if found != expected:
            problems.append(f"'{name}' found {sorted(found)}, expected {sorted(expected)}")
    print(f"errors in earlier steps: {earlier}")
    for problem in problems:
        print(f"problem: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

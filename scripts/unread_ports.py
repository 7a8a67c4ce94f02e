#!/usr/bin/env python3
"""Ports that the interface leaves unread, from the sign-off configuration.

Each [[allow]] entry of kind unread_input names such ports with its reason;
flat timing accepts only these as unconstrained endpoints.
"""
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--drop", action="append", default=[], help="leave a port out (for the bad case)")
    arguments = parser.parse_args()
    try:
        config = tomllib.loads(arguments.config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"unread ports: FAIL ({error})")
        return 1
    names = [name for entry in config.get("allow", []) if entry.get("what") == "unread_input"
             for name in entry.get("names", [])]
    if not names:
        print(f"unread ports: FAIL (no unread_input entry in {arguments.config})")
        return 1
    missing = [name for name in arguments.drop if name not in names]
    if missing:
        print(f"unread ports: FAIL (not listed: {' '.join(missing)})")
        return 1
    kept = [name for name in names if name not in arguments.drop]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(f"{name}\n" for name in kept))
    print(f"unread ports: {len(kept)} from {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

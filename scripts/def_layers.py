#!/usr/bin/env python3
"""Compare a changed layout with its base, shape by shape and layer by layer.

Each wire segment, patch and via of the regular and special nets counts as
one shape, and a via counts on its cut layer.
"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NET_START = re.compile(r"^\s*- (\S+)")
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
STATEMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}


def lef_layers(path):
    """Type of each layer and the layers of each via, from a LEF file."""
    kinds = {}
    vias = {}
    layer = None
    via = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "LAYER" and len(words) >= 2 and via is None:
            layer = words[1].rstrip(";")
        elif keyword == "TYPE" and layer is not None and len(words) >= 2:
            kinds[layer] = words[1].rstrip(";").upper()
        elif keyword == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif keyword == "LAYER" and via is not None and len(words) >= 2:
            vias[via].append(words[1].rstrip(";"))
        elif keyword == "END" and len(words) >= 2:
            if via is not None and words[1] == via:
                via = None
            elif layer is not None and words[1] == layer:
                layer = None
    return kinds, vias


class Design:
    """Lines of a DEF file, split into its NETS section and the rest."""

    def __init__(self, path):
        self.lines = path.read_text().splitlines()
        self.nets = {}
        self.other = []
        self.components = []
        self.vias = {}
        section = None
        current = None
        for line in self.lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("NETS "):
                    section = "NETS"
                    continue
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                self.other.append(line)
                continue
            if section == "NETS":
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                match = NET_START.match(line)
                if match and current is None:
                    current = match.group(1)
                    self.nets[current] = []
                self.nets[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            self.other.append(line)
            if stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                self.components.append(line)
            elif section == "VIAS" and stripped.startswith("- "):
                words = stripped.split()
                if "LAYERS" in words:
                    index = words.index("LAYERS")
                    self.vias[words[1]] = words[index + 1:index + 4]
                else:
                    self.vias[words[1]] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]

    def special_nets(self):
        nets = {}
        current = None
        inside = False
        for line in self.other:
            stripped = line.strip()
            if stripped.startswith("SPECIALNETS "):
                inside = True
                continue
            if stripped.startswith("END SPECIALNETS"):
                inside = False
            if not inside:
                continue
            match = NET_START.match(line)
            if match and current is None:
                current = match.group(1)
                nets[current] = []
            nets[current].append(line)
            if stripped.endswith(";"):
                current = None
        return nets


class Shapes:
    def __init__(self, kinds, vias):
        self.kinds = kinds
        self.vias = vias

    def via_layers(self, name):
        layers = self.vias.get(name)
        if not layers:
            raise ValueError(f"unknown via {name}")
        cuts = [layer for layer in layers if self.kinds.get(layer) == "CUT"]
        metals = [layer for layer in layers if self.kinds.get(layer) != "CUT"]
        return cuts[0] if cuts else layers[0], metals

    def of_net(self, lines, special):
        """Shapes of one net as a multiset of (layer, description)."""
        words = " ".join(lines).split()
        shapes = Counter()
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in WIRING:
                index = self.statement(words, index + 2, special, rule, shapes)
            elif word == "NEW":
                index = self.statement(words, index + 1, special, rule, shapes)
            elif word == "+" and index + 1 < len(words) and words[index + 1] == "RECT" and special:
                layer = words[index + 2]
                points = self.points(words, index + 3, 2)
                shapes[(layer, ("rect", *points[0], *points[1]))] += 1
                index += 3 + 8
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("POLYGON", "VIA"):
                raise ValueError(f"special {words[index + 1]} is not handled")
            else:
                index += 1
        return shapes

    @staticmethod
    def points(words, index, count):
        result = []
        for _ in range(count):
            if words[index] != "(":
                raise ValueError(f"point expected at '{' '.join(words[index:index + 5])}'")
            result.append((words[index + 1], words[index + 2]))
            index += 4
        return result

    def statement(self, words, index, special, rule, shapes):
        layer = words[index]
        index += 1
        attributes = []
        if special:
            attributes.append(("width", words[index]))
            index += 1
        else:
            attributes.append(("rule", rule))
        x = y = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", ";"):
                break
            if word == "+" and words[index + 1] in STATEMENT_OPTIONS:
                attributes.append((words[index + 1], words[index + 2]))
                index += 3
                continue
            if word == "+":
                break
            if word == "TAPER":
                attributes = [("rule", None) if name == "rule" else (name, value) for name, value in attributes]
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                attributes.append((word, words[index + 1]))
                index += 2
            elif word == "VIRTUAL":
                previous = None
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = x if values[0] == "*" else values[0]
                y = y if values[1] == "*" else values[1]
                extension = values[2] if len(values) > 2 else None
                point = (int(x), int(y), extension)
                if previous is not None:
                    ends = sorted([previous, point])
                    shapes[(layer, ("wire", *ends[0], *ends[1], *sorted(attributes, key=str)))] += 1
                previous = point
                index = end + 1
            elif word == "RECT":
                values = words[index + 2:index + 6]
                shapes[(layer, ("patch", x, y, *values, *sorted(attributes, key=str)))] += 1
                index += 7
            else:
                cut, metals = self.via_layers(word)
                array = ()
                index += 1
                if index < len(words) and words[index] == "DO":
                    array = tuple(words[index + 1:index + 7])
                    index += 7
                shapes[(cut, ("via", word, x, y, *array))] += 1
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
        return index


def drc_faults(path, changed):
    total = 0
    on_changed = 0
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("violation type:"):
            total += 1
        elif line.startswith("srcs:"):
            sources = {word[4:] for word in line.split()[1:] if word.startswith("net:")}
            if sources & changed:
                on_changed += 1
    return total, on_changed


def wiring_faults(paths, changed):
    faults = []
    for path in paths:
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[1] in changed and not line.startswith("["):
                faults.append(line.strip())
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, required=True)
    parser.add_argument("--trial", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True, help="technology LEF")
    parser.add_argument("--nets", type=Path, required=True, help="changed nets, one a line")
    parser.add_argument("--forbid", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--drc", type=Path, action="append", default=[], help="router DRC report")
    parser.add_argument("--wiring", type=Path, action="append", default=[], help="router wiring check")
    arguments = parser.parse_args()

    changed = set(arguments.nets.read_text().split())
    kinds, lef_vias = lef_layers(arguments.lef)
    base = Design(arguments.base)
    trial = Design(arguments.trial)
    faults = []

    component_faults = sum(1 for old, new in zip(base.components, trial.components) if old != new)
    component_faults += abs(len(base.components) - len(trial.components))
    print(f"def layers: {len(trial.components)} component lines, {component_faults} differ")
    if component_faults:
        faults.append(f"{component_faults} component lines differ")
    other_faults = sum(1 for old, new in zip(base.other, trial.other) if old != new)
    other_faults += abs(len(base.other) - len(trial.other))
    print(f"def layers: {len(trial.other)} lines outside the nets, {other_faults} differ")
    if other_faults:
        faults.append(f"{other_faults} lines outside the nets differ")

    shapes = Shapes(kinds, {**lef_vias, **base.vias, **trial.vias})
    added = Counter()
    removed = Counter()
    moved_nets = []
    names = sorted(set(base.nets) | set(trial.nets))
    for name in names:
        old = base.nets.get(name, [])
        new = trial.nets.get(name, [])
        if old == new:
            continue
        if name not in changed:
            moved_nets.append(name)
        try:
            old_shapes = shapes.of_net(old, False)
            new_shapes = shapes.of_net(new, False)
        except ValueError as error:
            faults.append(f"net {name}: {error}")
            continue
        for (layer, _), count in (new_shapes - old_shapes).items():
            added[layer] += count
        for (layer, _), count in (old_shapes - new_shapes).items():
            removed[layer] += count
    base_special = base.special_nets()
    trial_special = trial.special_nets()
    for name in sorted(set(base_special) | set(trial_special)):
        if base_special.get(name) != trial_special.get(name):
            moved_nets.append(name)
            old_shapes = shapes.of_net(base_special.get(name, []), True)
            new_shapes = shapes.of_net(trial_special.get(name, []), True)
            for (layer, _), count in (new_shapes - old_shapes).items():
                added[layer] += count
            for (layer, _), count in (old_shapes - new_shapes).items():
                removed[layer] += count
    missing = sorted(changed - set(trial.nets))
    print(f"def layers: {len(names)} nets, {len(changed)} changed, {len(moved_nets)} others differ")
    if moved_nets:
        faults.append(f"nets outside the list differ: {' '.join(moved_nets[:10])}")
    if missing:
        faults.append(f"changed nets missing from the trial: {' '.join(missing)}")

    order = [layer for layer in kinds if kinds[layer] in ("ROUTING", "CUT")]
    print(f"{'layer':<10} {'added':>7} {'removed':>7}")
    for layer in order + sorted((set(added) | set(removed)) - set(order)):
        print(f"{layer:<10} {added[layer]:>7} {removed[layer]:>7}")
        if layer in arguments.forbid and (added[layer] or removed[layer]):
            faults.append(f"{layer} changed")

    layers = [layer for layer in order if added[layer] or removed[layer]]
    print(f"def layers: changed layers {' '.join(layers) if layers else 'none'}")

    for report in arguments.drc:
        total, on_changed = drc_faults(report, changed)
        print(f"def layers: router DRC in {report.name}, {on_changed} violations on changed nets, {total} in all")
        if on_changed:
            faults.append(f"{on_changed} router violations on changed nets in {report.name}")
    if arguments.wiring:
        opens = wiring_faults(arguments.wiring, changed)
        print(f"def layers: wiring check, {len(opens)} faults on changed nets")
        for line in opens:
            print(f"  {line}")
        if opens:
            faults.append(f"{len(opens)} wiring faults on changed nets")

    for fault in faults:
        print(f"def layers: {fault}")
    print(f"def layers: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

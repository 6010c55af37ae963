#!/usr/bin/env python3
"""Pins of a LEF abstract against those of a released layout, given as its LEF or as its
pins-and-outline DEF: names, directions, uses, layers and shapes must match exactly, and so must
the outline. Adds a verdict line for the view to the read-back record."""

import argparse
import re
import sys
from fractions import Fraction


def microns(text):
    return Fraction(text)


def lef_pins(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        use = re.search(r"USE (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(microns(word) for word in words[1:5])))
        found[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                                 tuple(sorted(shapes)))
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    return found, (microns(size.group(1)), microns(size.group(2))) if size else None


def def_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    found = {}
    if section is None or die is None:
        return found, None
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if place is None or place.group(3) != "N":
                raise ValueError(f"pin {name}: only ports placed in orientation N are read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                shapes.append((layer, tuple(Fraction(value - origin, units)
                                            for value, origin in zip(box, (int(die.group(1)), int(die.group(2))) * 2))))
        found[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    size = (Fraction(int(die.group(3)) - int(die.group(1)), units), Fraction(int(die.group(4)) - int(die.group(2)), units))
    return found, size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF, or pins-and-outline DEF, of the released layout")
    parser.add_argument("--lef", required=True, help="LEF to compare")
    parser.add_argument("--view", default="lef_release_pins")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    problems = []
    try:
        reader = def_pins if arguments.reference.endswith(".def") else lef_pins
        reference, reference_size = reader(arguments.reference)
        current, current_size = lef_pins(arguments.lef)
    except (OSError, ValueError, AttributeError) as error:
        reference, current, reference_size, current_size = {}, {}, None, None
        problems.append(f"unreadable input: {error}")
    if not reference:
        problems.append(f"no pins in {arguments.reference}")
    if reference_size is None or reference_size != current_size:
        problems.append(f"size {current_size} against {reference_size} um")
    for name in sorted(set(reference) - set(current)):
        problems.append(f"pin {name} is missing")
    for name in sorted(set(current) - set(reference)):
        problems.append(f"pin {name} is new")
    for name in sorted(set(reference) & set(current)):
        if reference[name] != current[name]:
            problems.append(f"pin {name} differs")
    with open(arguments.record, "a") as record:
        for problem in problems[:20]:
            record.write(f"{arguments.view}: {problem}\n")
        if problems:
            record.write(f"{arguments.view}: FAIL {len(problems)} differences from {arguments.reference}\n")
        else:
            record.write(f"{arguments.view}: PASS {len(current)} pins and the outline equal those of {arguments.reference}\n")
    print(f"{arguments.view}: {'FAIL' if problems else 'PASS'} ({len(problems)} differences)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

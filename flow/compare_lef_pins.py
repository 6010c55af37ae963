#!/usr/bin/env python3
"""Pins of two LEF abstracts of the same block: names, directions, uses, layers and shapes must
match exactly. Adds a verdict line for the view to the read-back record."""

import argparse
import re
import sys


def pins(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        body = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        found[match.group(1)] = body
    size = re.search(r"^\s*SIZE (.*?) ;", text, re.M)
    return found, size.group(1) if size else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="LEF of the released layout")
    parser.add_argument("--lef", required=True, help="LEF to compare")
    parser.add_argument("--view", default="lef_release_pins")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    reference, reference_size = pins(arguments.reference)
    current, current_size = pins(arguments.lef)
    problems = []
    if not reference:
        problems.append(f"no pins in {arguments.reference}")
    if reference_size != current_size:
        problems.append(f"size {current_size} against {reference_size}")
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

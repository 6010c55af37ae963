#!/usr/bin/env python3
"""Pins-and-outline DEF of the layout against that of a release, line by line after the header."""

import argparse
import difflib
import sys

SHOWN_DIFFERENCES = 4


def body(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = 0
    while header < 2 and header < len(lines) and lines[header].startswith("#"):
        header += 1
    return lines[header:], header


def place(lines, index):
    """The statement that a line belongs to: the die area, a row, or the pin above it."""
    for line in reversed(lines[:index + 1]):
        words = line.split()
        if words[:1] in (["DIEAREA"], ["ROW"]):
            return " ".join(words[:2])
        if words[:1] == ["-"]:
            return f"pin {words[1]}"
    return "header"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="pins-and-outline DEF of the release")
    parser.add_argument("--def", dest="layout", required=True, help="the same written from the layout under test")
    arguments = parser.parse_args()

    try:
        reference, header = body(arguments.reference)
        layout, _ = body(arguments.layout)
    except OSError as error:
        print(f"FAIL pins and outline: {error}")
        return 1
    counts = []
    for lines in (reference, layout):
        counts.append((sum(1 for line in lines if line.startswith("DIEAREA")),
                       sum(1 for line in lines if line.startswith("ROW")),
                       sum(1 for line in lines if line.lstrip().startswith("- "))))
    print(f"Pins and outline: reference {arguments.reference} with {counts[0][1]} rows and {counts[0][2]} pins, "
          f"layout {arguments.layout} with {counts[1][1]} rows and {counts[1][2]} pins")
    if counts[0][0] != 1 or counts[0][2] == 0:
        print(f"FAIL pins and outline: the reference has {counts[0][0]} DIEAREA lines and {counts[0][2]} pins")
        return 1

    differences = []
    matcher = difflib.SequenceMatcher(None, reference, layout, autojunk=False)
    for tag, first, last, other_first, other_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        for offset in range(max(last - first, other_last - other_first)):
            old = reference[first + offset] if first + offset < last else None
            new = layout[other_first + offset] if other_first + offset < other_last else None
            where = place(reference, first + offset) if old is not None else place(layout, other_first + offset)
            differences.append(f"{where}, line {first + offset + header + 1}: reference {old.strip() if old else 'none'!r}, "
                               f"layout {new.strip() if new else 'none'!r}")
    if differences:
        for line in differences[:SHOWN_DIFFERENCES]:
            print(f"Differs: {line}")
        count = f"{len(differences)} lines differ" if len(differences) > 1 else "1 line differs"
        print(f"FAIL pins and outline: {count}, first {differences[0]}")
        return 1
    print(f"PASS pins and outline: die area, {counts[1][1]} rows and {counts[1][2]} pins equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())

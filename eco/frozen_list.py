#!/usr/bin/env python3
"""Writes the frozen check's exceptions of ECO 1, found by comparing the ECO's final DEF with the
1.0 final DEF: the new clock sinks, and the start cells removed or moved. Added and resized
cells change neither the placement of the start cells nor the clock tree, so they need none."""

import argparse
import re
import sys

GROUPS = [
    ("sinks", "new sinks of the core_clk tree: the nine RECORD_MASK scan flops, which take the clock leaf of "
              "the settings register beside them"),
    ("removed", "1.0 gates that drive nothing once the changed points take the new logic, removed by the ECO"),
    ("moved", "cells moved by the ECO's legalization; every cell that kept its size was locked"),
]

# Masters of registers, whose clock pins are sinks of a clock tree
SINK = ("SDF", "DFF", "DHL", "DLL")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
                if match:
                    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    cells[match.group(1).replace("\\", "")] = (match.group(2), place.groups() if place else None)
    if not cells:
        raise SystemExit(f"FAIL frozen list: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="1.0 final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--fill", nargs="+", default=["FILLER", "DECAP"],
                        help="prefixes of the filler and decap masters, which are left out")
    parser.add_argument("--out", required=True)
    parser.add_argument("--added", help="also writes the added cells' names here, one a line")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    fill = tuple(arguments.fill)
    added = sorted(name for name, (master, _) in final.items() if name not in start and not master.startswith(fill))
    groups = {
        "added": added,
        "sinks": [name for name in added if final[name][0].startswith(SINK)],
        "removed": sorted(name for name, (master, _) in start.items()
                          if name not in final and not master.startswith(fill)),
        "resized": sorted(name for name in start if name in final and start[name][0] != final[name][0]
                          and not start[name][0].startswith(fill)),
        "moved": sorted(name for name in start if name in final and start[name][1] != final[name][1]
                        and not start[name][0].startswith(fill)),
    }
    lines = ["# Exceptions of the frozen check of ECO 1, one group each, written by eco/frozen_list.py from",
             "# the 1.0 and ECO final DEFs (make eco-frozen). Filler and decap cells are left out.", "",
             "[frozen]", "except = ["]
    for group, reason in GROUPS:
        names = groups[group]
        lines.append(f"  # {group}, {len(names)}: {reason}")
        lines.extend(f'  "{name}",' for name in names)
    lines.append("]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.added:
        with open(arguments.added, "w") as handle:
            handle.write("".join(name + "\n" for name in groups["added"]))
    print("Frozen exceptions: " + ", ".join(f"{len(groups[group])} {group}" for group, _ in GROUPS)
          + f"; besides them {len(groups['added'])} cells added and {len(groups['resized'])} resized")
    return 0


if __name__ == "__main__":
    sys.exit(main())

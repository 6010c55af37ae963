#!/usr/bin/env python3
"""ECO: the base routed netlist with the change list applied, proved against the patched netlist.

Every changed point and every new register is compared, the new registers through the spare
flops that the assignment gives them. The proof fails on any point that differs or that the
change list leaves out.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from derive_patch import CONSTANTS, library, unescape  # noqa: E402
from logic import Graph, LogicError, Model, Netlist, sweep_miter  # noqa: E402


def apply_changes(netlist, path):
    """Each connect line moves one pin of an instance onto a net, made if it is new."""
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "connect" or len(words) != 4:
                raise LogicError(f"{path}:{number}: not a connect line: {line.strip()}")
            instance, pin, net = unescape(words[1]), words[2], unescape(words[3])
            if instance not in netlist.instances:
                raise LogicError(f"{path}:{number}: no instance {instance} in the layout")
            netlist.instances[instance][1][pin] = [net]
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="base routed netlist")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--assignment", required=True)
    parser.add_argument("--after", required=True, help="patched synthesized netlist")
    parser.add_argument("--points", required=True, help="changed points of the cut stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    sys.setrecursionlimit(100000)

    points = []
    with open(arguments.points) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("changed", "new"):
                points.append(words[1])
    flops = {}
    with open(arguments.assignment) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[1].startswith("SDFH"):
                flops[words[2]] = words[0]

    cells = library(arguments.flow_home, os.path.join(arguments.out, "cells.pickle"))
    graph = Graph()
    after = Model(graph, Netlist(arguments.after), cells, CONSTANTS)
    layout = Netlist(arguments.layout)
    connections = apply_changes(layout, arguments.changes)
    patched = Model(graph, layout, cells, CONSTANTS, register_names=flops)
    missing = [key for key in points if key not in patched.points]
    if missing:
        raise LogicError(f"the patched layout lacks {len(missing)} points, such as {missing[0]}")
    verdicts = sweep_miter(graph, [(after.points[key], patched.points[key]) for key in points],
                           os.path.join(arguments.out, "proof"))
    failed = [key for key, equal in zip(points, verdicts) if not equal]
    for key in failed:
        print(f"differs: {key}")
    if failed:
        print(f"FAIL ECO patch proof: {len(failed)} of {len(points)} points differ after {connections} connections")
        sys.exit(1)
    print(f"PASS ECO patch proof: {len(points)} points ({len(flops)} on spare flops) equal after {connections} connections")


if __name__ == "__main__":
    try:
        main()
    except LogicError as error:
        print(f"FAIL ECO patch proof: {error}")
        sys.exit(1)

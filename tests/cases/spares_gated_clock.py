#!/usr/bin/env python3
"""Final netlist with the first spare flop's CLK moved onto the output of a functional clock gate."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    gates = [match for match in re.finditer(r"^ ICG\w+ (\\\S+ |[A-Za-z_]\w*) +\([^;]*?\.GCLK\((\\\S+ |[^)]+)\)", text, re.M)
             if not match.group(1).startswith("spare_")]
    flops = sorted(re.findall(r"^ SDF\w+ (spare_g\d\d_flop_\d+) ", text, re.M))
    if not gates or not flops:
        print("case: no functional clock gate or no spare flop in the netlist")
        return 1

    gate = gates[0]
    start = re.search(rf"^ SDF\w+ {flops[0]} \(", text, re.M).start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.CLK\((\\\S+ |[^)]+)\)", lambda _: f".CLK({gate.group(2)})", text[start:end])
    if count != 1:
        print(f"case: {flops[0]} has no CLK connection")
        return 1
    with open(target, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    gate_name = gate.group(1).strip().lstrip("\\")
    print(f"Case: CLK of {flops[0]} on {gate.group(2).strip()}, the output of clock gate {gate_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

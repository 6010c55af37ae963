#!/usr/bin/env python3
"""Synthesized netlist without its scan_out port, for the equivalence proof's netlist side."""
import argparse
import re
import sys


def strip(text, top):
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not module:
        raise ValueError(f"no module {top}")
    ports = [port.strip() for port in module.group(1).split(",")]
    if ports.count("scan_out") != 1:
        raise ValueError("scan_out is not exactly once in the port list")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:module.start(1)] + kept + text[module.end(1):]
    declaration = re.compile(r"^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", re.M)
    if len(declaration.findall(text)) != 1:
        raise ValueError("scan_out is not declared exactly once as an output")
    text = declaration.sub(lambda found: f"{found.group(1)}wire {found.group(2) or ''}scan_out;", text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="alfreton_cte")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        text = strip(text, arguments.top)
    except (OSError, ValueError) as error:
        print(f"FAIL strip scan_out: {error}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"strip scan_out: {arguments.output} written without the scan_out port")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Clock-net parasitics of two SPEF files side by side: capacitance, resistance and coupling partners"""

import argparse
import re
import sys

CAP_SCALE_TO_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_SCALE_TO_OHM = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.resistance = 0.0
        self.coupling = {}
        self.pins = set()


class Spef:
    """Nets of one SPEF file, with capacitance in fF and resistance in ohm"""

    def __init__(self, path, wanted):
        # Coupling is kept for the wanted nets alone, and connections for all, since a partner
        # node can be a pin of a net that comes later in the file
        self.path = path
        self.nets = {}
        self.names = {}
        self.pin_nets = {}
        self.cap_scale = None
        self.res_scale = None
        self.delimiter = ":"
        self.line_number = 0
        try:
            with open(path, errors="replace") as handle:
                self.read(handle, wanted)
        except OSError as error:
            raise SpefError(f"{path}: cannot read ({error.strerror})")
        self.resolve_partners()

    def fail(self, message):
        raise SpefError(f"{self.path}:{self.line_number}: {message}")

    def name(self, token):
        if token.startswith("*"):
            if token[1:] not in self.names:
                self.fail(f"{token} is not in the name map")
            return self.names[token[1:]]
        return plain(token)

    def node(self, token):
        """Node token as (net or instance, pin or node number), names looked up"""
        head, separator, tail = token.rpartition(self.delimiter)
        if not separator:
            return self.name(token), ""
        return self.name(head), tail

    def number(self, token, what):
        try:
            return float(token)
        except ValueError:
            self.fail(f"{what} '{token}' is not a number")

    def read(self, handle, wanted):
        header = handle.readline()
        self.line_number = 1
        if not header.startswith("*SPEF"):
            self.fail("no *SPEF line, not a SPEF file")
        section = "header"
        net = None
        keep = False
        for line in handle:
            self.line_number += 1
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]

            # header and name map
            if section in ("header", "name_map", "ports"):
                if keyword == "*C_UNIT":
                    self.cap_scale = self.unit(fields, CAP_SCALE_TO_FF)
                elif keyword == "*R_UNIT":
                    self.res_scale = self.unit(fields, RES_SCALE_TO_OHM)
                elif keyword == "*DELIMITER" and len(fields) == 2:
                    self.delimiter = fields[1]
                elif keyword == "*NAME_MAP":
                    section = "name_map"
                elif keyword == "*PORTS":
                    section = "ports"
                elif section == "name_map" and keyword[1:].isdigit():
                    if len(fields) != 2:
                        self.fail("name map line without exactly one name")
                    self.names[keyword[1:]] = plain(fields[1])
                elif keyword == "*D_NET":
                    section = "nets"
                if section != "nets":
                    continue
                if self.cap_scale is None or self.res_scale is None:
                    self.fail("no *C_UNIT or *R_UNIT before the first net")

            # nets
            if keyword == "*D_NET":
                if net is not None:
                    self.fail(f"net {net.name} has no *END before the next *D_NET")
                if len(fields) != 3:
                    self.fail("*D_NET line without a net name and a total capacitance")
                net = Net(self.name(fields[1]), self.number(fields[2], "total capacitance") * self.cap_scale)
                if net.name in self.nets:
                    self.fail(f"net {net.name} appears twice")
                keep = wanted(net.name)
                part = None
            elif net is None:
                self.fail(f"{keyword} outside a *D_NET")
            elif keyword == "*END":
                self.nets[net.name] = net
                net = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                part = keyword
            elif part == "*CONN" and keyword in ("*I", "*P"):
                if len(fields) < 3:
                    self.fail(f"connection line of {net.name} too short")
                pin = self.node(fields[1])
                self.pin_nets[pin] = net.name
                net.pins.add(self.delimiter.join(pin).rstrip(self.delimiter))
            elif part == "*CAP":
                if len(fields) == 3:
                    self.number(fields[2], "capacitance")
                elif len(fields) == 4:
                    value = self.number(fields[3], "coupling capacitance") * self.cap_scale
                    if keep:
                        partner = self.node(fields[2])
                        net.coupling[partner] = net.coupling.get(partner, 0.0) + value
                else:
                    self.fail(f"capacitance line of {net.name} has {len(fields)} fields")
            elif part == "*RES":
                if len(fields) != 4:
                    self.fail(f"resistance line of {net.name} has {len(fields)} fields")
                net.resistance += self.number(fields[3], "resistance") * self.res_scale
            else:
                self.fail(f"unexpected line in net {net.name}: {line.strip()[:60]}")

        if net is not None:
            self.fail(f"file ends inside net {net.name}, no *END (truncated?)")
        if not self.nets:
            self.fail("no *D_NET in the file")

    def unit(self, fields, scales):
        if len(fields) != 3 or fields[2].upper() not in scales:
            self.fail(f"unit line '{' '.join(fields)}' not understood")
        return self.number(fields[1], "unit") * scales[fields[2].upper()]

    def resolve_partners(self):
        """Coupling partners by net name: a pin node goes to the net that connects the pin"""
        for net in self.nets.values():
            partners = {}
            for node, value in net.coupling.items():
                if node in self.pin_nets:
                    partner = self.pin_nets[node]
                elif node[0] in self.nets:
                    partner = node[0]
                else:
                    raise SpefError(f"{self.path}: coupling node {self.delimiter.join(node)} of {net.name} "
                                    f"belongs to no net")
                partners[partner] = partners.get(partner, 0.0) + value
            net.coupling = partners


def coupling_total(net):
    return sum(net.coupling.values())


def row(label, before, after, unit, digits):
    return f"  {label:<42} {before:11.{digits}f} {after:11.{digits}f} {unit:<3} {after - before:+10.{digits}f}"


def compare(name, base, changed, min_cap, min_res):
    """Report lines of one net, empty when its capacitance and resistance are unchanged"""
    if abs(changed.total - base.total) < min_cap and abs(changed.resistance - base.resistance) < min_res:
        return []
    lines = [name,
             row("total capacitance", base.total, changed.total, "fF", 4),
             row("coupling", coupling_total(base), coupling_total(changed), "fF", 4),
             row("resistance", base.resistance, changed.resistance, "ohm", 2)]
    for partner in sorted(set(base.coupling) | set(changed.coupling)):
        before = base.coupling.get(partner, 0.0)
        after = changed.coupling.get(partner, 0.0)
        if abs(after - before) >= min_cap:
            state = "  new" if partner not in base.coupling else "  gone" if partner not in changed.coupling else ""
            lines.append(row(f"partner {partner}", before, after, "fF", 4) + state)
    for pin in sorted(changed.pins - base.pins):
        lines.append(f"  pin added   {pin}")
    for pin in sorted(base.pins - changed.pins):
        lines.append(f"  pin removed {pin}")
    return lines


def read_net_list(path):
    try:
        with open(path) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise SpefError(f"{path}: cannot read ({error.strerror})")
    if not names:
        raise SpefError(f"{path}: no net names")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="SPEF of the reference layout")
    parser.add_argument("changed", help="SPEF of the changed layout")
    parser.add_argument("--nets", help="file of clock net names, one a line (first column)")
    parser.add_argument("--pattern", help="regular expression that clock net names must match")
    parser.add_argument("--min-cap", type=float, default=0.0001,
                        help="smallest change of capacitance to report, fF (default 0.0001)")
    parser.add_argument("--min-res", type=float, default=0.01,
                        help="smallest change of resistance to report, ohm (default 0.01)")
    args = parser.parse_args()

    try:
        named = read_net_list(args.nets) if args.nets else None
        pattern = re.compile(args.pattern) if args.pattern else None
    except (SpefError, re.error) as error:
        print(f"FAIL clock parasitics: {error}")
        return 1

    named_set = set(named or [])

    def wanted(name):
        if named is not None and name not in named_set:
            return False
        return pattern is None or pattern.search(name) is not None

    try:
        base = Spef(args.base, wanted)
        changed = Spef(args.changed, wanted)
    except SpefError as error:
        print(f"FAIL clock parasitics: {error}")
        return 1

    # Nets to compare
    if named is not None:
        missing = [(name, spef.path) for name in named for spef in (base, changed) if name not in spef.nets]
        if missing:
            for name, path in missing[:10]:
                print(f"missing: {name} in {path}")
            count = len(set(name for name, path in missing))
            print(f"FAIL clock parasitics: {count} of {len(named)} named nets missing, such as {missing[0][0]}")
            return 1
    names = sorted(name for name in base.nets if wanted(name) and name in changed.nets)
    if pattern is not None and not names:
        print(f"FAIL clock parasitics: no net of both files matches {args.pattern}")
        return 1
    only_changed = sorted(name for name in changed.nets if wanted(name) and name not in base.nets)
    only_base = sorted(name for name in base.nets if wanted(name) and name not in changed.nets)

    # Report
    differing = 0
    print(f"Clock parasitics: {args.base} against {args.changed}")
    print(f"  {'':<42} {'base':>11} {'changed':>11} {'':<3} {'change':>10}")
    for name in names:
        lines = compare(name, base.nets[name], changed.nets[name], args.min_cap, args.min_res)
        if lines:
            differing += 1
            print("\n".join(lines))
    if only_base or only_changed:
        print(f"Nets in one file only: {len(only_base)} in the base, {len(only_changed)} in the changed, "
              f"such as {(only_base + only_changed)[0]}")
    print(f"Clock parasitics: {len(names)} nets compared, {differing} differ in capacitance or resistance")
    return 0


if __name__ == "__main__":
    sys.exit(main())

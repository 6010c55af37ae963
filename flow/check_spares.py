#!/usr/bin/env python3
"""Read-back of the spare-cell list against the final netlist and DEF."""

import argparse
import re
import sys
from pathlib import Path

GROUP_COUNT = 64
TIE_FANOUT_LIMIT = 16
REACH_AIM_UM = 15.0
REACH_STEP_UM = 0.5
GROUP_MIX = {
    "inv": ("INVx1", 2), "nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 1), "aoi22": ("AOI22xp5", 1),
    "oai22": ("OAI22xp5", 1), "xor2": ("XOR2xp5", 1), "buf": ("BUFx4", 1), "hb4": ("HB4xp67", 1),
    "hb2": ("HB2xp67", 1), "flop": ("SDFHx1", 2), "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1),
}
SPARE_VT = "_ASAP7_75t_L"
SPARE_NAME = re.compile(r"spare_(g\d\d)_([a-z0-9]+)_(\d+)$")
TIE_KINDS = ("tiehi", "tielo")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_MUX = re.compile(r"u_(\w+)_clock_mux\.u_mux$")
SPARE_DOMAINS = ("core_clk", "cap_clk")
MAX_HOPS = 64
SHOWN_PROBLEMS = 3
SHOWN_PROBLEM_LINES = 40


class ReadError(Exception):
    pass


def plain(name):
    """Net and instance names without the escapes of Verilog and DEF."""
    return name.replace("\\", "")


# Kit LEFs: pin directions and the row site

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = pins
    if not masters or not sites:
        raise ReadError(f"no cells or no site in the LEFs {' '.join(paths)}")
    return masters, sites


# Final netlist: one flat module

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.parse([token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))])
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(name, []).append(("port", name))
            else:
                self.loads.setdefault(name, []).append(("port", name))
        unknown = sorted({cell for cell in self.cells.values() if cell not in masters})
        if unknown:
            raise ReadError(f"{len(unknown)} cells of the netlist are in no LEF, such as {', '.join(unknown[:4])}")
        for instance, pins in self.pins.items():
            lef_pins = masters[self.cells[instance]]
            for pin, net in pins.items():
                if pin not in lef_pins:
                    raise ReadError(f"{instance} connects {pin}, which {self.cells[instance]} lacks")
                side = self.drivers if lef_pins[pin][0] == "OUTPUT" else self.loads
                side.setdefault(net, []).append((instance, pin))

    def parse(self, stream):
        position = 0

        def fail(what):
            raise ReadError(f"{self.path}: {what} at token {position} ('{' '.join(stream[position:position + 6])}')")

        def take(expected=None):
            nonlocal position
            if position >= len(stream):
                fail("unexpected end")
            token = stream[position]
            if expected is not None and token != expected:
                fail(f"'{expected}' expected")
            position += 1
            return token

        def bit_list():
            name = plain(take())
            if "'" in name:
                fail("constant connection, which this read-back does not follow")
            if stream[position] == "[":
                take("[")
                name += f"[{take()}]"
                take("]")
                return [name]
            return [f"{name}[{index}]" for index in widths.get(name, [])] or [name]

        def width():
            if stream[position] != "[":
                return []
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return list(range(high, low + step, step))

        widths = {}
        modules = 0
        while position < len(stream):
            keyword = take()
            if keyword == "module":
                modules += 1
                while take() != ";":
                    pass
            elif keyword == "endmodule":
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                bits = width()
                while True:
                    name = plain(take())
                    widths[name] = bits
                    if keyword != "wire":
                        for bit in [f"{name}[{index}]" for index in bits] or [name]:
                            self.ports[bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                fail("assign statement, which this read-back does not follow")
            else:
                instance = plain(take())
                take("(")
                pins = {}
                while stream[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = []
                    if stream[position] == "{":
                        take("{")
                        while True:
                            bits += bit_list()
                            if take() == "}":
                                break
                    elif stream[position] != ")":
                        bits = bit_list()
                    take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        # Buses run from the most significant bit, as the LEF names them
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if stream[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[instance] = keyword
                self.pins[instance] = pins
        if modules != 1:
            raise ReadError(f"{self.path} holds {modules} modules, not one flat module")

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def trace_back(self, net):
        """Drivers from a net back through buffers and inverters: the cells passed, and the first
        driver that is neither (an instance and pin, or ('port', name)), or None."""
        passed = []
        for _ in range(MAX_HOPS):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return passed, driver
            instance, _ = driver
            cell = self.cells[instance]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return passed, driver
            lef_pins = self.masters[cell]
            inputs = [pin for pin in self.pins[instance] if lef_pins[pin][0] == "INPUT"]
            if len(inputs) != 1:
                return passed, driver
            passed.append(instance)
            net = self.pins[instance][inputs[0]]
        return passed, None


# Spare list and final DEF

def read_list(path):
    if not Path(path).is_file():
        raise ReadError(f"no spare list {path} (make spare-list)")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ReadError(f"{path} has no '#' header line")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        # The list of an ECO layout adds a column: used or free
        if len(fields) == 6:
            fields.append(None)
        try:
            name, master, x, y, group, clock, use = fields
            x, y = float(x), float(y)
        except ValueError:
            raise ReadError(f"unparsed line {number} of {path}: {line!r}")
        if use not in (None, "used", "free"):
            raise ReadError(f"line {number} of {path} gives {use!r}, not used or free")
        if name in spares:
            raise ReadError(f"{name} is listed twice in {path}")
        spares[name] = {"master": master, "x": x, "y": y, "group": group, "clock": clock, "use": use}
    return spares


def read_changes(path):
    """{instance: {pin: net}} from the connect lines of an ECO change list, names as the netlist reads them."""
    if not Path(path).is_file():
        raise ReadError(f"no change list {path}")
    changes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] != "connect":
            raise ReadError(f"unparsed line {number} of {path}: {line!r}")
        instance, pin, net = plain(words[1]), words[2], plain(words[3])
        if pin in changes.setdefault(instance, {}):
            raise ReadError(f"{instance} {pin} is connected twice in {path}")
        changes[instance][pin] = net
    if not changes:
        raise ReadError(f"{path} has no connect line")
    return changes


def read_derived(path):
    """Spares used by master, and the count of used spare inputs left on tie nets, as the patch derived them."""
    if not Path(path).is_file():
        raise ReadError(f"no derived figures {path}")
    used = {}
    tied = None
    block = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("spares used:"):
            block = True
            continue
        words = line.split()
        if block and line.startswith("  ") and len(words) == 2 and words[1].isdigit():
            used[words[0]] = int(words[1])
            continue
        block = False
        found = re.match(r"inputs left on tie nets: (\d+)$", line)
        if found:
            tied = int(found.group(1))
    if not used:
        raise ReadError(f"{path} gives no spares used by master")
    return used, tied


def read_def(path):
    """Units, rows, and the placement of the spare cells; reading stops after the components."""
    units = None
    rows = []
    components = {}
    pending = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if len(words) >= 3 and words[0] == "-" and words[1].startswith("spare_"):
                    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(words))
                    components[plain(words[1])] = {
                        "master": words[2],
                        "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                    }
                continue
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["ROW"]:
                if len(words) < 12 or words[6] != "DO" or words[10] != "STEP":
                    raise ReadError(f"unparsed row in {path}: {line.strip()}")
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "count": int(words[7]), "step": int(words[11])})
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
    if units is None or not rows or not in_components:
        raise ReadError(f"{path} has no units, rows or components")
    return units, rows, components


# Checks

class Checker:
    def __init__(self, netlist, spares, components, units, changes=None):
        self.netlist = netlist
        self.spares = spares
        self.components = components
        self.units = units
        self.changes = changes
        self.problems = []
        self.domains = {}
        self.group_domains = {}
        self.left_tied = 0

    def problem(self, text):
        self.problems.append(text)

    def net(self, instance, pin):
        return self.netlist.pins.get(instance, {}).get(pin)

    def listed_use(self):
        """The used or free column of an ECO layout's list against the change list."""
        for name, spare in sorted(self.spares.items()):
            if spare["use"] is None:
                continue
            if self.changes is None:
                if spare["use"] == "used":
                    self.problem(f"{name} is listed as used, but no change list was given")
            elif (spare["use"] == "used") != self.used(name):
                self.problem(f"{name} is listed as {spare['use']}, but the change list "
                             f"{'names' if self.used(name) else 'does not name'} it")

    def other_changes(self, masters):
        """Cells of the design in the change list (a register whose D input moves), and names in no netlist."""
        for name in sorted(self.changes):
            if name not in self.netlist.cells:
                self.problem(f"the change list names {name}, which is not in the netlist")
            elif not name.startswith("spare_"):
                self.changed_pins(name, masters)

    def membership(self):
        in_netlist = {name for name in self.netlist.cells if name.startswith("spare_")}
        for name in sorted(in_netlist - set(self.spares)):
            self.problem(f"{name} is in the netlist but not in the list")
        for name in sorted(set(self.spares) - in_netlist):
            self.problem(f"{name} is listed but not in the netlist")
        for name in sorted(in_netlist & set(self.spares)):
            if self.netlist.cells[name] != self.spares[name]["master"]:
                self.problem(f"{name} is {self.netlist.cells[name]} in the netlist, {self.spares[name]['master']} in the list")

    def mix(self, names):
        expected = {}
        for index in range(GROUP_COUNT):
            group = f"g{index:02d}"
            for kind, (cell, count) in GROUP_MIX.items():
                for number in range(count):
                    expected[f"spare_{group}_{kind}_{number}"] = cell + SPARE_VT
        for name in sorted(set(expected) - names):
            self.problem(f"{name} ({expected[name]}) is missing from the netlist")
        for name in sorted(names - set(expected)):
            self.problem(f"{name} is no cell of the spare groups g00 to g{GROUP_COUNT - 1:02d}")
        for name in sorted(names & set(expected)):
            if self.netlist.cells[name] != expected[name]:
                self.problem(f"{name} is {self.netlist.cells[name]}, not {expected[name]}")
            group = SPARE_NAME.match(name).group(1)
            if name in self.spares and self.spares[name]["group"] != group:
                self.problem(f"{name} is listed in group {self.spares[name]['group']}")

    def placement(self):
        for name, spare in sorted(self.spares.items()):
            component = self.components.get(name)
            if component is None:
                self.problem(f"{name} is not in the DEF")
            elif component["location"] is None:
                self.problem(f"{name} is not placed in the DEF")
            else:
                listed = (round(spare["x"] * self.units), round(spare["y"] * self.units))
                if listed != component["location"] or component["master"] != spare["master"]:
                    self.problem(f"{name} is listed at ({spare['x']:.3f}, {spare['y']:.3f}), "
                                 f"the DEF places {component['master']} at {component['location']}")

    def clock(self, name, group):
        """A spare flop sits on the ungated root of core_clk or cap_clk, through the tree's buffers alone."""
        clock = self.net(name, "CLK")
        if clock is None:
            self.problem(f"CLK of {name} is unconnected")
            return
        if name in self.spares and plain(self.spares[name]["clock"]) != clock:
            self.problem(f"clock net of {name} is {clock} in the netlist, {self.spares[name]['clock']} in the list")
        passed, source = self.netlist.trace_back(clock)
        inversions = sum(1 for instance in passed if INVERTER.match(self.netlist.cells[instance]))
        domain = None
        if source is not None and source[0] == "port":
            domain = source[1]
        elif source is not None and CLOCK_MUX.search(source[0]) and source[1] == "Y":
            domain = CLOCK_MUX.search(source[0]).group(1) + "_clk"
        if domain not in SPARE_DOMAINS or inversions % 2:
            self.problem(f"clock of {name} comes from {self.describe(source)}, not from a core_clk or cap_clk mux "
                         f"through buffers alone")
            return
        self.domains.setdefault(domain, []).append(name)
        self.group_domains.setdefault(group, set()).add(domain)

    def describe(self, source):
        if source is None:
            return "no single driver"
        if source[0] == "port":
            return f"port {source[1]}"
        return f"{source[0]}/{source[1]} ({self.netlist.cells[source[0]]})"

    def scan_enable(self, name):
        net = self.net(name, "SE")
        passed, source = self.netlist.trace_back(net) if net else ([], None)
        inversions = sum(1 for instance in passed if INVERTER.match(self.netlist.cells[instance]))
        if source != ("port", "scan_en") or inversions % 2:
            self.problem(f"SE of {name} comes from {self.describe(source)}, not scan_en through buffers")

    def used(self, name):
        return self.changes is not None and name in self.changes

    def changed_pins(self, name, masters):
        """Each pin that the change list connects must be on the net it gives, read back from the netlist."""
        lef_pins = masters[self.netlist.cells[name]]
        group = SPARE_NAME.match(name).group(1) if SPARE_NAME.match(name) else None
        ties = (f"spare_{group}_high", f"spare_{group}_low") if group else ()
        for pin, net in sorted(self.changes[name].items()):
            if pin not in lef_pins:
                self.problem(f"the change list connects {pin} of {name}, which {self.netlist.cells[name]} lacks")
                continue
            found = self.net(name, pin)
            if found == net:
                if lef_pins[pin][0] == "OUTPUT" and not self.netlist.loads.get(net):
                    self.problem(f"output {pin} of {name} drives {net}, which has no load")
                continue
            if found in ties:
                self.problem(f"{pin} of used spare {name} is still on its tie net {found}, the change list puts it on {net}")
            else:
                self.problem(f"{pin} of {name} is on {found or 'no net'}, the change list puts it on {net}")

    def inputs(self, name, group, masters):
        kind = SPARE_NAME.match(name).group(2)
        high, low = f"spare_{group}_high", f"spare_{group}_low"
        pins = masters[self.netlist.cells[name]]
        changed = self.changes.get(name, {}) if self.used(name) else {}
        free = "" if self.changes is None or changed else ", though it is a free spare, in no line of the change list"
        if changed:
            self.changed_pins(name, masters)
        if kind == "tiehi" and self.net(name, "H") != high:
            self.problem(f"H of {name} is on {self.net(name, 'H')}, not {high}")
        if kind == "tielo" and self.net(name, "L") != low:
            self.problem(f"L of {name} is on {self.net(name, 'L')}, not {low}")
        if kind in TIE_KINDS:
            return
        if kind == "flop":
            # A used flop keeps its clock and scan pins, and only the pins that the change list gives move
            if "D" not in changed and self.net(name, "D") != low:
                self.problem(f"D of {name} is on {self.net(name, 'D')}, not {low}{free}")
            self.scan_enable(name)
            self.clock(name, group)
            return
        for pin, (direction, use) in sorted(pins.items()):
            if use != "SIGNAL" or pin in changed:
                continue
            net = self.net(name, pin)
            if direction == "INPUT" and net not in (high, low):
                self.problem(f"input {pin} of {name} is on {net or 'no net'}, not {high} or {low}"
                             f"{free}")
            elif direction == "INPUT" and changed:
                self.left_tied += 1
            if direction == "OUTPUT" and net is not None and (self.netlist.loads.get(net) or
                                                              len(self.netlist.drivers.get(net, [])) > 1):
                self.problem(f"output {pin} of {name} drives {net}, which has loads{free}")

    def ties(self, groups):
        worst = (0, None)
        for group in groups:
            for level, kind, pin in (("high", "tiehi", "H"), ("low", "tielo", "L")):
                net = f"spare_{group}_{level}"
                drivers = self.netlist.drivers.get(net, [])
                if drivers != [(f"spare_{group}_{kind}_0", pin)]:
                    self.problem(f"{net} is driven by {', '.join(map(str, drivers)) or 'nothing'}")
                loads = self.netlist.loads.get(net, [])
                strangers = [load for load in loads if not load[0].startswith(f"spare_{group}_")]
                if strangers:
                    self.problem(f"{net} reaches {len(strangers)} pins outside its group, such as {strangers[0]}")
                if len(loads) > TIE_FANOUT_LIMIT:
                    self.problem(f"{net} drives {len(loads)} pins, over the limit of {TIE_FANOUT_LIMIT}")
                worst = max(worst, (len(loads), net))
        return worst


# Reach from the rows to the nearest spare

def reach(rows, site_height, units, locations):
    """Largest Manhattan distance from a row point to the nearest spare's lower-left corner."""
    step = round(REACH_STEP_UM * units)
    spares = sorted((x, y, name) for name, (x, y) in locations.items())
    worst = (-1, None, None)
    points = 0
    for row in rows:
        y = row["y"] + site_height // 2
        end = row["x"] + row["count"] * row["step"]
        xs = list(range(row["x"], end + 1, step))
        points += len(xs)
        best = [(float("inf"), None)] * len(xs)
        # From the west: x - sx + |sy - y| for spares at or left of x
        index = 0
        lowest = (float("inf"), None)
        for position, x in enumerate(xs):
            while index < len(spares) and spares[index][0] <= x:
                sx, sy, name = spares[index]
                lowest = min(lowest, (abs(sy - y) - sx, name))
                index += 1
            best[position] = min(best[position], (x + lowest[0], lowest[1]))
        # From the east: sx - x + |sy - y| for spares at or right of x
        index = len(spares) - 1
        lowest = (float("inf"), None)
        for position in range(len(xs) - 1, -1, -1):
            x = xs[position]
            while index >= 0 and spares[index][0] >= x:
                sx, sy, name = spares[index]
                lowest = min(lowest, (abs(sy - y) + sx, name))
                index -= 1
            best[position] = min(best[position], (lowest[0] - x, lowest[1]))
        for position, (distance, name) in enumerate(best):
            if distance > worst[0]:
                worst = (distance, (xs[position], y), name)
    return worst, points


# Scan chains, walked forward from scan_in through buffers, inverters and lockup latches

def chain_successors(netlist, net, depth=0):
    found = []
    if depth > MAX_HOPS:
        return found
    for instance, pin in netlist.loads.get(net, []):
        if instance == "port":
            continue
        cell = netlist.cells[instance]
        if cell.startswith("SDF") and pin == "SI":
            found.append(("flop", instance))
        elif re.match(r"(DLL|DHL)", cell) and pin == "D":
            found.append(("latch", instance))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and netlist.pins[instance].get("Y"):
            found += chain_successors(netlist, netlist.pins[instance]["Y"], depth + 1)
    return found


def scan_chains(netlist):
    chains = []
    index = 0
    while f"scan_in[{index}]" in netlist.ports:
        net = f"scan_in[{index}]"
        flops = []
        seen = set()
        while True:
            found = chain_successors(netlist, net)
            if len(found) != 1 or found[0][1] in seen:
                break
            kind, instance = found[0]
            seen.add(instance)
            if kind == "flop":
                flops.append(instance)
            net = netlist.pins[instance].get("QN" if kind == "flop" else "Q")
            if net is None:
                break
        chains.append(flops)
        index += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare list of flow/spare_list.tcl")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="kit LEF, once per file")
    parser.add_argument("--changes", help="change list of a metal-only ECO on this layout (connect INSTANCE PIN NET)")
    parser.add_argument("--derived", help="figures derived from the ECO's patch, for the spares used by master")
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        spares = read_list(arguments.list)
        netlist = Netlist(arguments.netlist, masters)
        units, rows, components = read_def(arguments.def_path)
        changes = read_changes(arguments.changes) if arguments.changes else None
        derived = read_derived(arguments.derived) if arguments.derived else None
    except (ReadError, OSError) as error:
        print(f"FAIL spare cells: {error}")
        return 1
    if derived and changes is None:
        print("FAIL spare cells: derived figures without a change list to count against")
        return 1

    names = {name for name in netlist.cells if name.startswith("spare_")}
    print(f"Spare list: {len(spares)} cells in {len({spare['group'] for spare in spares.values()})} groups, "
          f"from {arguments.list}")
    print(f"Spare cells in the netlist: {len(names)} of {len(netlist.cells)} instances in {arguments.netlist}")
    group_size = sum(count for _, count in GROUP_MIX.values())
    print(f"Spare groups: {GROUP_COUNT} expected, {group_size} cells each, {GROUP_COUNT * group_size} in all")
    if not names or not spares:
        print(f"FAIL spare cells: no spare cells (instances named spare_*) in the "
              f"{'netlist' if not names else 'list'}")
        return 1

    checker = Checker(netlist, spares, components, units, changes)
    checker.membership()
    checker.listed_use()
    if changes is not None:
        checker.other_changes(masters)
    checker.mix(names)
    checker.placement()
    groups = sorted({SPARE_NAME.match(name).group(1) for name in names if SPARE_NAME.match(name)})
    for name in sorted(names):
        match = SPARE_NAME.match(name)
        if match and netlist.cells[name] in masters:
            checker.inputs(name, match.group(1), masters)
    fanout, fanout_net = checker.ties(groups)
    print(f"Tie nets: {2 * len(groups)}, fan-out at most {fanout} ({fanout_net}), limit {TIE_FANOUT_LIMIT}")
    for group, found in sorted(checker.group_domains.items()):
        if len(found) > 1:
            checker.problem(f"the spare flops of {group} are on {' and '.join(sorted(found))}, not on one domain")
    domains = ", ".join(f"{len(found)} to {domain}" for domain, found in sorted(checker.domains.items()))
    print(f"Spare flop clocks traced to the ungated domain roots, through buffers alone: {domains or 'none'}")

    # Spares used and free by master; a spare is used when the change list names it
    by_master = {}
    for name in names:
        counts = by_master.setdefault(netlist.cells[name], [0, 0])
        counts[0 if checker.used(name) else 1] += 1
    used_names = sorted(name for name in names if checker.used(name))
    if changes is None:
        print("Spares used: none, since no change list was given, so every spare must be free")
    else:
        used_groups = sorted({SPARE_NAME.match(name).group(1) for name in used_names if SPARE_NAME.match(name)})
        design_cells = len([name for name in changes if not name.startswith("spare_")])
        print(f"Spares used: {len(used_names)} in {len(used_groups)} groups ({', '.join(used_groups)}), "
              f"{len(names) - len(used_names)} free, from {arguments.changes} "
              f"({sum(len(pins) for pins in changes.values())} connections, {design_cells} on cells of the design)")
        print(f"Spares used: {checker.left_tied} inputs of used spares left on their group's tie nets")
    for master in sorted(by_master):
        used, free = by_master[master]
        print(f"Spares by master: {master:<22} used {used:>3}  free {free:>4}")
    if derived:
        derived_used, derived_tied = derived
        for master in sorted(set(derived_used) | {master for master, (used, _) in by_master.items() if used}):
            counted = by_master.get(master, [0, 0])[0]
            if counted != derived_used.get(master, 0):
                checker.problem(f"{counted} spares of {master} used by the change list, "
                                f"{derived_used.get(master, 0)} in {arguments.derived}")
        if derived_tied is not None and derived_tied != checker.left_tied:
            checker.problem(f"{checker.left_tied} inputs of used spares left on tie nets, {derived_tied} in {arguments.derived}")
        print(f"Spares used by master against {arguments.derived}: "
              f"{sum(derived_used.values())} derived, {len(used_names)} counted")

    site_names = {row["site"] for row in rows}
    if not site_names <= set(sites):
        print(f"FAIL spare cells: the row sites {' '.join(sorted(site_names - set(sites)))} are in no LEF")
        return 1
    site_height = max(round(sites[site][1] * units) for site in site_names)
    locations = {name: component["location"] for name, component in components.items() if component["location"]}
    if locations:
        (distance, point, nearest), points = reach(rows, site_height, units, locations)
        print(f"Reach: {distance / units:.3f} um from row point ({point[0] / units:.3f}, {point[1] / units:.3f}) to "
              f"{nearest}, the largest distance to the nearest spare's lower-left corner over {points} points "
              f"every {REACH_STEP_UM} um along {len(rows)} rows (aim at most {REACH_AIM_UM:.0f} um, not judged)")
    else:
        print("Reach: not measured, no spare cell is placed in the DEF")

    flops = {name for name in names if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "flop"}
    chains = scan_chains(netlist)
    if chains and any(chains):
        counts = [(len(chain), len(flops.intersection(chain))) for chain in chains]
        print(f"Scan chains: {len(chains)} chains walked, spare flops per chain "
              f"{' '.join(str(spare) for _, spare in counts)}, flops per chain "
              f"{' '.join(str(total) for total, _ in counts)}")
        lost = len(flops) - sum(spare for _, spare in counts)
        if lost:
            print(f"Scan chains: {lost} spare flops on no chain that the walk followed")
    else:
        print("Scan chains: cannot tell, the walk from scan_in found no flops")

    for text in checker.problems[:SHOWN_PROBLEM_LINES]:
        print(f"Problem: {text}")
    if len(checker.problems) > SHOWN_PROBLEM_LINES:
        print(f"Problem: and {len(checker.problems) - SHOWN_PROBLEM_LINES} more")
    if checker.problems:
        shown = "; ".join(checker.problems[:SHOWN_PROBLEMS])
        print(f"FAIL spare cells: {len(checker.problems)} problems, first {shown}")
        return 1
    use = "" if changes is None else (f", {len(used_names)} used on the nets of the change list and "
                                      f"{len(names) - len(used_names)} free and tied")
    print(f"PASS spare cells: {len(names)} cells in {len(groups)} groups match the list and the DEF, "
          f"tie fan-out at most {fanout} (limit {TIE_FANOUT_LIMIT}), spare flops on the ungated domain roots{use}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""ECO patch logic over nets of the base layout's routed netlist.

The base synthesized netlist is proved against the patched one, and each point that differs is
written anew over layout nets: a net of equal function where one arrives in time, else a cover
over a few layout nets, else the AND of its two inputs, each written in turn. The result is a
module for synthesis onto the spare masters (map_patch.py takes it from there).
"""

import argparse
import collections
import math
import os
import pickle
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_timing  # noqa: E402
from logic import Graph, LogicError, Model, Netlist, kit_libraries, read_liberty, sweep_miter  # noqa: E402
from resub import Resubstitution, support_masks  # noqa: E402

CONSTANTS = {"scan_en": 0, "scan_mode": 0}
HOLD_CELL = re.compile(r"^HB\d")

# The spare groups' logic masters, the only cells that the patch synthesis may use
SPARE_LOGIC = {
    "INVx1_ASAP7_75t_L": "inv",
    "NAND2x1_ASAP7_75t_L": "nand2",
    "NOR2x1_ASAP7_75t_L": "nor2",
    "AOI22xp5_ASAP7_75t_L": "aoi22",
    "OAI22xp5_ASAP7_75t_L": "oai22",
    "XOR2xp5_ASAP7_75t_L": "xor2",
    "BUFx4_ASAP7_75t_L": "buf",
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_HOLD = {"HB2xp67_ASAP7_75t_L": "hb2", "HB4xp67_ASAP7_75t_L": "hb4"}

# A layout net serves only if its latest arrival at SS leaves STAGE_PS before the time at which
# the patch needs it, and that time falls by half a stage for each AND level below the changed
# point. STAGE_PS is a spare xp5 gate with about 15 um of wire at SS.
STAGE_PS = 40.0

# Setup time and uncertainty of a spare flop at SS, from the design's SDFHx1 registers
SETUP_ESTIMATE_PS = 55.0


def library(flow_home, cache):
    paths = kit_libraries(flow_home)
    if os.path.exists(cache):
        with open(cache, "rb") as handle:
            stored_paths, cells = pickle.load(handle)
        if stored_paths == paths:
            return cells
    cells = read_liberty(paths)
    with open(cache, "wb") as handle:
        pickle.dump((paths, cells), handle)
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Placed components (name: (master, x, y) in um) and DEF names of nets and components."""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = line.split()[0].lower()
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    components[unescape(match.group(1))] = (match.group(1), match.group(2),
                                                             int(match.group(3)) / units, int(match.group(4)) / units)
            elif section in ("nets", "specialnets"):
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    nets[unescape(match.group(1))] = match.group(1)
    if not components:
        raise LogicError(f"{path}: no placed components")
    return components, nets


def read_timing(path):
    """Net arrivals, clock-pin arrivals and D-pin requirements of one corner from eco/net_timing.tcl."""
    nets, clocks, data = {}, {}, {}

    def number(text):
        return None if text == "-" else float(text)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                nets[unescape(words[1])] = tuple(number(word) for word in words[2:5])
            elif words[0] == "clock":
                clocks[unescape(words[1])] = (number(words[2]), number(words[3]))
            elif words[0] == "data":
                data[unescape(words[1])] = tuple(number(word) for word in words[2:6])
    if len(nets) < 1000 or not clocks:
        raise LogicError(f"{path} times only {len(nets)} nets and {len(clocks)} clock pins")
    return nets, clocks, data


def read_period(path):
    """The core_clk period in ps by which eco/net_timing.tcl timed the layout."""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["period", "core_clk"] and len(words) == 3:
                return float(words[2])
    raise LogicError(f"{path} gives no core_clk period")


def read_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            instance, master, x, y, group, clock = line.split()[:6]
            spares[instance] = {"master": master, "x": float(x), "y": float(y), "group": group, "clock": clock}
    if not spares:
        raise LogicError(f"{path}: no spare cells")
    return spares


def proved(graph, pairs, folder):
    return sweep_miter(graph, pairs, folder) if pairs else []


# Covers. Within WIDE_DEPTH AND levels of a changed point a cover may read MAX_NETS layout nets,
# deeper down LOCAL_NETS. An OR (or AND) of nets that each imply the target is tried first, with
# nets that leave time for OR_LEVELS gate levels before the others; the general search over
# GREEDY_CANDIDATES nets at most follows, since it is slow and seldom wins where an OR did not.
MAX_NETS = 18
MAX_CANDIDATES = 20000
LOCAL_NETS = 3
LOCAL_CANDIDATES = 5000
WIDE_DEPTH = 2
OR_NETS = 16
OR_LEVELS = 4
GREEDY_CANDIDATES = 3000


def cut_stage(arguments, cells, graph, before, after, layout):
    out = arguments.out
    components, _ = read_def(arguments.def_path)
    timing_ss = read_timing(arguments.timing_ss)

    # Changed points
    common = [key for key in after.points if key in before.points]
    added_points = [key for key in after.points if key not in before.points]
    lost_points = [key for key in before.points if key not in after.points]
    if lost_points:
        raise LogicError(f"points of the base missing from the patched netlist: {lost_points[:5]}")
    bad_new = [key for key in added_points if not key.startswith("state:")]
    if bad_new:
        raise LogicError(f"new points that are not registers: {bad_new[:5]}")
    verdicts = proved(graph, [(before.points[key], after.points[key]) for key in common], os.path.join(out, "points"))
    changed = [key for key, equal in zip(common, verdicts) if not equal]
    for key in changed:
        if key.startswith("port:"):
            raise LogicError(f"output port {key} changed, and the patch does not rewire ports")
        if key not in layout.points:
            raise LogicError(f"changed point {key} is not in the base layout")
    if not all(proved(graph, [(before.points[key], layout.points[key]) for key in changed], os.path.join(out, "layout_points"))):
        raise LogicError("the base layout differs from the base synthesized netlist at a changed point")
    with open(os.path.join(out, "changed_points.txt"), "w") as handle:
        handle.write("# base synthesized netlist against the patched one, register by register, at clock-gate\n"
                     "# enables, SRAM inputs and output ports\n")
        handle.write(f"# {len(common)} points compared, {len(common) - len(changed)} proved equal, "
                     f"{len(changed)} proved different, {len(added_points)} new registers\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in added_points:
            handle.write(f"new {key}\n")
    print(f"Changed points: {len(changed)} of {len(common)} proved different, {len(added_points)} new registers")
    for key in changed + added_points:
        print(f"  {'changed' if key in changed else 'new'} {key}")

    new_registers = {key.split(":", 1)[1] for key in added_points}
    layout_nets = collections.defaultdict(list)
    for net, literal in layout.literal.items():
        if net.startswith("1'b") or (net not in layout.driver and net not in layout.netlist.inputs):
            continue
        layout_nets[literal].append(net)
    values = graph.simulate(1024, seed=7)
    by_signature = collections.defaultdict(list)
    for literal in layout_nets:
        by_signature[graph.value(values, literal)].append(literal)
    arrival = timing_ss[0]
    _, _, data_ss = timing_ss

    # Setup requirement at SS of each changed register, and of a spare flop for the new ones
    spare_clocks = [value[1] for key, value in timing_ss[1].items()
                    if key.startswith("spare_") and "_flop_" in key and value[1] is not None]
    period = arguments.period
    new_required = period + min(spare_clocks) - SETUP_ESTIMATE_PS if spare_clocks else period
    point_required = {}
    for key in changed + added_points:
        register = key.split(":", 1)[1]
        required = data_ss.get(register, (None,))[0]
        point_required[after.point_pins[key]] = required if required is not None else new_required
    print(f"Setup requirements at SS: {min(point_required.values()):.1f} to {max(point_required.values()):.1f} ps, "
          f"{STAGE_PS:.0f} ps per patch level")

    def latest(literal):
        times = [arrival[net][0] for net in layout_nets[literal] if net in arrival and arrival[net][0] is not None]
        return min(times) if times else 0.0

    def point_net(key):
        instance, pin = after.point_pins[key]
        return after.netlist.instances[instance][1][pin or "D"][0]

    # Supports over the inputs that the changed points read, for the candidate nets of a cover
    new_literals = {graph.inputs[f"state:{name}"]: name for name in new_registers if f"state:{name}" in graph.inputs}
    targets = {key: after.net(point_net(key)) for key in changed + added_points}
    # A cover may also read nets that depend on registers of the changed points' own modules and
    # on the resets, which the new function does not read: the record queue's strobes of a holding
    # register depend on its full bit and grant, although their sum does not.
    modules = {key.split(":", 1)[1].split(".", 1)[0] + "." for key in changed + added_points}
    extra = {literal >> 1 for name, literal in graph.inputs.items()
             if name.startswith("state:") and (name[6:].startswith(tuple(modules)) or "reset_sync" in name)}
    masks, bits = support_masks(graph, set().union(*(graph.inputs_of([literal]) for literal in targets.values())), extra)
    layout_masks = [(literal, masks[literal >> 1]) for literal in layout_nets if not masks[literal >> 1] & 1]
    layout_masks += [(literal, masks[literal >> 1]) for literal in new_literals]

    def cover(literal, care, due, limit, most, label):
        """Chosen layout nets and cubes of the literal over them where care holds, or None."""
        for node in range(len(masks), len(graph.fanins)):
            fanin = graph.fanins[node]
            masks.append(bits.get(node, 1) if fanin is None else masks[fanin[0] >> 1] | masks[fanin[1] >> 1])
        allowed = masks[literal >> 1] | masks[care >> 1] | 2
        candidates = [item for item, mask in layout_masks if not mask & ~allowed
                      and (item in new_literals or latest(item) + STAGE_PS <= due)]
        if not candidates or len(candidates) > most:
            return None
        candidates.sort(key=lambda item: (latest(item) if item in layout_nets else 0.0, item))
        search = Resubstitution(graph, literal, candidates, care=care, patterns=512, label=label)
        every = search.candidates
        early = [item for item in every if item in new_literals or latest(item) + OR_LEVELS * STAGE_PS <= due]
        for polarity, pool in ((0, early), (1, early), (0, every), (1, every)):
            search.candidates = pool
            search.target = literal ^ polarity
            search.simulate()
            found = search.or_cover(OR_NETS)
            if found:
                chosen, cubes = found
                if polarity:
                    # The complement is an OR of nets, so the target is the AND of their complements
                    return chosen, [tuple(0 for _ in chosen)]
                return chosen, cubes
        if len(candidates) > GREEDY_CANDIDATES:
            return None
        search.candidates = every
        search.target = literal
        search.simulate()
        chosen = search.choose(limit)
        if chosen is None:
            return None
        return chosen, search.learn(chosen)

    def equal_net(literal, due):
        """A layout net of this function, or of its complement, that arrives in time."""
        for wanted, inverted in ((literal, False), (literal ^ 1, True)):
            if wanted in layout_nets and latest(wanted) + STAGE_PS <= due:
                return wanted, inverted
        signature = graph.value(values, literal)
        for wanted_signature, inverted in ((signature, False), (signature ^ graph.mask, True)):
            for match in by_signature.get(wanted_signature, []):
                if latest(match) + STAGE_PS <= due and graph.satisfy(graph.exclusive(match, literal ^ inverted)) is None:
                    return match, inverted
        return None

    # Each changed point is resolved over layout nets, from the top of its function down. A node
    # takes an equal layout net where one arrives in time, else a cover over a few layout nets,
    # else the AND of its two inputs, each resolved in turn. The second input of an AND need only
    # be right where the first (as resolved) is 1, and the first only where the second is 1.
    pieces = {}       # even literal: (kind, function literal, details)
    exact = {}

    def record(kind, function, details=None):
        base = function & ~1
        if function not in (0, 1) and base not in pieces:
            pieces[base] = (kind, function, details)
        return function

    def resolve(literal, care, due, depth):
        if literal in (0, 1):
            return literal
        if care == 1 and literal in exact:
            return exact[literal]
        if care == 1 and literal ^ 1 in exact:
            return exact[literal ^ 1] ^ 1
        node = literal >> 1
        name = graph.names.get(node, "")
        if graph.fanins[node] is None:
            register = name.split(":", 1)[1] if name.startswith("state:") else None
            if register in new_registers:
                record("register", 2 * node, register)
                return literal
        # A register or port has nothing further back, so its own net serves however late
        match = equal_net(literal, due if graph.fanins[node] is not None else math.inf)
        if match:
            net, inverted = match
            result = record("net", net) ^ inverted
        else:
            limit, most = (MAX_NETS, MAX_CANDIDATES) if depth <= WIDE_DEPTH else (LOCAL_NETS, LOCAL_CANDIDATES)
            found = cover(literal, care, due, limit, most, f"{name or node}:{depth}")
            if found:
                chosen, cubes = found
                for item in chosen:
                    if item & ~1 in new_literals:
                        record("register", item & ~1, new_literals[item & ~1])
                    else:
                        record("net", item if item in layout_nets else item ^ 1)
                result = record("cover", Resubstitution.build_function(graph, cubes, chosen), (chosen, cubes))
            elif graph.fanins[node] is None:
                raise LogicError(f"{name} has no equal net in the layout")
            else:
                first, second = graph.fanins[node]
                if len(graph.cone([first])) > len(graph.cone([second])):
                    first, second = second, first
                first_built = resolve(first, graph.conjoin(care, second), due - STAGE_PS / 2, depth + 1)
                second_built = resolve(second, graph.conjoin(care, first_built), due - STAGE_PS / 2, depth + 1)
                function = graph.conjoin(first_built, second_built)
                if function not in (0, 1) and function & 1 == 0 and graph.fanins[function >> 1] is not None \
                        and function & ~1 not in pieces:
                    pieces[function] = ("and", function, (first_built, second_built))
                result = function ^ (literal & 1)
        if care == 1:
            exact[literal] = result
        return result

    outputs = {}
    for key in changed + added_points:
        target = after.net(point_net(key))
        due = point_required[after.point_pins[key]]
        outputs[key] = resolve(target, 1, due, 0)
        if graph.satisfy(graph.exclusive(outputs[key], target)) is not None:
            raise LogicError(f"{key}: the resolved logic differs from the patched netlist")
        print(f"  {key.split(':', 1)[1]}: resolved")

    # Keep only the pieces that the outputs reach
    used, stack = set(), [literal & ~1 for literal in outputs.values()]
    while stack:
        base = stack.pop()
        if base in used or base in (0, 1):
            continue
        used.add(base)
        if base not in pieces:
            raise LogicError(f"node {base} has no piece")
        kind, _, details = pieces[base]
        if kind == "and":
            stack.extend([details[0] & ~1, details[1] & ~1])
        elif kind == "cover":
            stack.extend(item & ~1 for item in details[0])
    pieces = {base: piece for base, piece in pieces.items() if base in used}

    # Layout net behind each input: the one whose driver lies nearest the changed registers, hold cells last
    places = [components[after.point_pins[key][0]][2:] for key in changed if after.point_pins[key][0] in components]
    centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) if places else (0.0, 0.0)

    def choose(literal):
        def cost(net):
            driver = layout.driver.get(net)
            master = layout.netlist.instances.get(driver[0], ("",))[0] if driver and driver[0] != "assign" else ""
            place = components.get(driver[0]) if driver else None
            distance = abs(place[2] - centre[0]) + abs(place[3] - centre[1]) if place else 1e6
            return (HOLD_CELL.match(master) is not None, distance, net)
        return min(layout_nets[literal], key=cost)

    inputs = {}
    for base, (kind, function, details) in pieces.items():
        if kind == "register":
            inputs[base] = ("register", details)
        elif kind == "net":
            inputs[base] = ("net", choose(function))
    write_module(arguments, pieces, inputs, outputs, changed + added_points, arrival, data_ss, timing_ss[1])
    counts = collections.Counter(piece[0] for piece in pieces.values())
    print(f"Patch module: {counts['cover']} covers, {counts['and']} AND nodes, {len(inputs)} inputs "
          f"({sum(1 for item in inputs.values() if item[0] == 'register')} from new registers), {len(outputs)} outputs")


def write_module(arguments, pieces, inputs, outputs, points, arrival, data_ss, clocks_ss):
    out = arguments.out
    ports = {base: f"i{index}" for index, base in enumerate(inputs)}
    names = {}

    def name(literal):
        if literal in (0, 1):
            return f"1'b{literal}"
        base = literal & ~1
        kind, function, _ = pieces[base]
        text = ports[base] if kind in ("net", "register") else names.setdefault(base, f"n{len(names)}")
        return text if literal == function else f"~{text}"

    lines = []
    for base in sorted(pieces):
        kind, function, details = pieces[base]
        if kind == "cover":
            chosen, cubes = details
            terms = []
            for cube in cubes:
                factors = [name(item) if value else name(item ^ 1) for value, item in zip(cube, chosen) if value is not None]
                terms.append("(" + " & ".join(factors) + ")" if factors else "1'b1")
            lines.append(f"  assign {name(function)} = {' | '.join(terms) if terms else chr(49) + chr(39) + 'b0'};")
        elif kind == "and":
            lines.append(f"  assign {name(function)} = {name(details[0])} & {name(details[1])};")
    declared = [f"input i{index}" for index in range(len(inputs))] + [f"output o{index}" for index in range(len(points))]
    with open(os.path.join(out, "patch_module.v"), "w") as handle:
        handle.write("// ECO patch logic between the layout nets and the changed points\n")
        handle.write("module eco_patch (\n  " + ",\n  ".join(declared) + "\n);\n")
        if names:
            handle.write("  wire " + ", ".join(sorted(names.values(), key=lambda item: int(item[1:]))) + ";\n")
        handle.write("\n".join(lines) + "\n")
        for index, key in enumerate(points):
            handle.write(f"  assign o{index} = {name(outputs[key])};\n")
        handle.write("endmodule\n")

    # Times at SS from the launching edge at the clock source, as the layout times them. A new
    # register's QN comes from a spare flop, whose clock arrival the layout gives.
    spare_clocks = [value[0] for key, value in clocks_ss.items() if key.startswith("spare_") and "_flop_" in key]
    flop_out = (sum(spare_clocks) / len(spare_clocks) if spare_clocks else 230.0) + 80.0
    with open(os.path.join(out, "patch_module.sdc"), "w") as handle:
        handle.write("# ECO patch at SS: input arrivals from the base layout, outputs due at the changed registers\n")
        handle.write(f"create_clock -name core_clk -period {arguments.period:.0f}\n")
        for base, (kind, source) in inputs.items():
            time = flop_out if kind == "register" else (arrival.get(source, (0.0, 0.0))[0] or 0.0)
            handle.write(f"set_input_delay -clock core_clk {time:.1f} [get_ports {ports[base]}]\n")
        for index, key in enumerate(points):
            required = data_ss.get(key.split(":", 1)[1], (None,))[0]
            if required is None:
                required = arguments.period + flop_out - 80.0 - SETUP_ESTIMATE_PS
            handle.write(f"set_output_delay -clock core_clk {arguments.period - required:.1f} [get_ports o{index}]\n")
        handle.write("set_load 1.0 [all_outputs]\n")
    with open(os.path.join(out, "patch_ports.txt"), "w") as handle:
        handle.write("# port kind source: a layout net or a new register for an input, a changed point for an output\n")
        for base, (kind, source) in inputs.items():
            handle.write(f"{ports[base]} {kind} {source}\n")
        for index, key in enumerate(points):
            handle.write(f"o{index} point {key}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage", choices=["cut", "map"])
    parser.add_argument("--period", type=float, required=True, help="core_clk period of the grade, in ps")
    parser.add_argument("--before", required=True, help="base synthesized netlist")
    parser.add_argument("--after", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="base routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="base routed DEF")
    parser.add_argument("--spares", required=True, help="base spare list")
    parser.add_argument("--timing-ss", required=True)
    parser.add_argument("--timing-tt")
    parser.add_argument("--timing-ff")
    parser.add_argument("--patch-netlist", help="the patch module after synthesis onto the spare masters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # The timing must come from the grade's own constraints
    timed = read_period(arguments.timing_ss)
    if abs(timed - arguments.period) > 0.05:
        raise LogicError(f"{arguments.timing_ss} is timed with core_clk at {timed:g} ps, the grade's period is "
                         f"{arguments.period:g} ps")

    sys.setrecursionlimit(100000)
    cells = library(arguments.flow_home, os.path.join(arguments.out, "cells.pickle"))
    graph = Graph()
    before = Model(graph, Netlist(arguments.before), cells, CONSTANTS)
    after = Model(graph, Netlist(arguments.after), cells, CONSTANTS)
    layout = Model(graph, Netlist(arguments.layout), cells, CONSTANTS)
    print(f"Netlists: base {len(before.netlist.instances)} cells, patched {len(after.netlist.instances)}, "
          f"base layout {len(layout.netlist.instances)}")
    if arguments.stage == "cut":
        cut_stage(arguments, cells, graph, before, after, layout)
    else:
        map_stage(arguments, cells, graph, after, layout)


if __name__ == "__main__":
    try:
        main()
    except (LogicError, cell_timing.TimingError) as error:
        print(f"FAIL ECO patch: {error}")
        sys.exit(1)

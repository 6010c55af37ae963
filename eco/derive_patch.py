#!/usr/bin/env python3
"""ECO 1 patch: changed points by proof, then the new logic back to nets of the 1.0 layout.

The 1.0 synthesized netlist is proved against the patched one at every register, clock-gate
enable, SRAM input and output port. For each changed point, the patched netlist's logic is
copied back only as far as nets that are proved equal to nets of the 1.0 routed netlist, and
the 1.0 gates that then drive nothing are removed. The change list that the layout stage
applies, and the derived figures, are written to the output folder.
"""

import argparse
import collections
import os
import pickle
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from logic import Graph, LogicError, Model, Netlist, kit_libraries, read_liberty, sweep_miter  # noqa: E402

CONSTANTS = {"scan_en": 0, "scan_mode": 0}
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d+)_(ASAP7_75t_[A-Z]+)$")
HOLD_CELL = re.compile(r"^HB\d")

# Times at SS in ps, counted from the launching clock edge at the clock pin, as the layout's
# arrivals are. The copied logic must deliver by REQUIRED_PS: 941 ps and about 160 ps of capture
# tree, less setup, uncertainty, 5% of derate and a margin. A 1.0 net serves as a cut only if its arrival, plus
# about 30 ps for each copied level up to the changed point, stays within CUT_BUDGET_PS; later
# nets are passed, and the patched netlist's logic is copied further back. Synthesis then builds
# the copied logic anew for the real arrivals, so the cut budget can be looser than the
# requirement.
STAGE_PS = 30.0
CUT_BUDGET_PS = 1150.0
REQUIRED_PS = 970.0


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


def read_locations(def_path):
    """Placed location of each component of a DEF, in database units."""
    locations = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    if not locations:
        raise LogicError(f"{def_path}: no placed components")
    return locations


def signature_table(graph, values, literals):
    table = collections.defaultdict(list)
    for literal in literals:
        table[graph.value(values, literal)].append(literal)
    return table


# Arrival assumed for the outputs of the new mask flops: tree and clock-to-output at SS
FLOP_ARRIVAL_PS = 260.0


def module_ports(after, cells, logic, flops, cuts, target_nets):
    """Inputs and outputs of the copied logic, as nets of the patched netlist."""
    driven = set()
    used = []
    for instance in logic:
        cell_name, pins = after.netlist.instances[instance]
        for pin in cells[cell_name].outputs:
            driven.update(pins.get(pin, []))
        for pin in cells[cell_name].inputs:
            used.extend(pins.get(pin, []))
    inputs = sorted({net for net in used if net not in driven and cuts.get(net) not in (0, 1)})
    wanted = list(target_nets)
    for instance in flops:
        wanted.extend(after.netlist.instances[instance][1].get("D", []))
    outputs = sorted({net for net in wanted if net in driven})
    return inputs, outputs


def liberty_to_verilog(function, pins):
    text = re.sub(r"[A-Za-z_]\w*", lambda match: pins[match.group(0)], function)
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def write_patch_module(after, cells, logic, inputs, outputs, cuts, arrivals, folder):
    """The copied logic as assignments, so that synthesis may build it anew, and its constraints."""
    names = {}

    def name(net):
        if cuts.get(net) in (0, 1):
            return f"1'b{cuts[net]}"
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    for instance in logic:
        cell_name, pins = after.netlist.instances[instance]
        cell = cells[cell_name]
        connected = {pin: name(pins[pin][0]) if pins.get(pin) else "1'b0" for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            for net in pins.get(pin, []):
                lines.append(f"  assign {name(net)} = {liberty_to_verilog(function, connected)};")
    ports = [f"input i{index}" for index in range(len(inputs))] + [f"output o{index}" for index in range(len(outputs))]
    with open(os.path.join(folder, "patch_module.v"), "w") as handle:
        handle.write("// ECO 1: the logic copied from the patched netlist, written by eco/derive_patch.py\n")
        handle.write("module eco1_patch (\n  " + ",\n  ".join(ports) + "\n);\n")
        handle.write("  wire " + ", ".join(sorted(set(names.values()) , key=lambda item: int(item[1:]))) + ";\n")
        for index, net in enumerate(inputs):
            handle.write(f"  assign {name(net)} = i{index};\n")
        handle.write("\n".join(lines) + "\n")
        for index, net in enumerate(outputs):
            handle.write(f"  assign o{index} = {name(net)};\n")
        handle.write("endmodule\n")
    with open(os.path.join(folder, "patch_module.sdc"), "w") as handle:
        handle.write("# ECO 1 patch: times in ps from the launching edge at the clock pin, as the layout times them\n")
        handle.write("create_clock -name core_clk -period 941\n")
        for index, net in enumerate(inputs):
            handle.write(f"set_input_delay -clock core_clk {arrivals[net]:.1f} [get_ports i{index}]\n")
        handle.write(f"set_output_delay -clock core_clk {941.0 - REQUIRED_PS:.1f} [all_outputs]\n")
        handle.write("set_load 1.0 [all_outputs]\n")
    with open(os.path.join(folder, "patch_ports.txt"), "w") as handle:
        for index, net in enumerate(inputs):
            handle.write(f"i{index} {net}\n")
        for index, net in enumerate(outputs):
            handle.write(f"o{index} {net}\n")


def read_patch_netlist(path, cells, inputs, outputs, cuts):
    """Cells of the synthesized patch with their pins on nets of the patched netlist's names."""
    patch = Netlist(path)
    port_net = {f"i{index}": net for index, net in enumerate(inputs)}
    port_net.update({f"o{index}": net for index, net in enumerate(outputs)})
    if set(patch.inputs) != {name for name in port_net if name.startswith("i")} and inputs:
        raise LogicError(f"{path}: the synthesized patch has other inputs than {len(inputs)}")

    def net_of(bit):
        if bit in port_net:
            return port_net[bit]
        if bit.startswith("1'b"):
            return bit
        return f"patch:{bit}"

    alias = {}
    for left, right in patch.assigns:
        alias[net_of(left)] = net_of(right)
    records = []
    for index, (instance, (cell_name, pins)) in enumerate(sorted(patch.instances.items())):
        if cell_name not in cells:
            raise LogicError(f"{path}: {instance} is a {cell_name}, which no library has")
        records.append((f"eco1_cell_{index}", cell_name, {pin: [net_of(bit) for bit in bits] for pin, bits in pins.items()}))
    for net, value in list(alias.items()):
        if value.startswith("1'b"):
            cuts[net] = int(value[-1])
            del alias[net]
    return records, alias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--after", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="1.0 final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="1.0 final DEF")
    parser.add_argument("--arrival", required=True, help="latest arrival of each 1.0 net at SS, in ps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch-netlist", help="the copied logic as synthesized again with its timing; "
                        "without it, the copied logic and its constraints are written for synthesis")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    sys.setrecursionlimit(100000)
    cells = library(arguments.flow_home, os.path.join(arguments.out, "cells.pickle"))
    graph = Graph()
    before = Model(graph, Netlist(arguments.before), cells, CONSTANTS)
    after = Model(graph, Netlist(arguments.after), cells, CONSTANTS)
    layout = Model(graph, Netlist(arguments.layout), cells, CONSTANTS)
    print(f"Netlists: 1.0 {len(before.netlist.instances)} cells, patched {len(after.netlist.instances)}, "
          f"1.0 layout {len(layout.netlist.instances)}")

    # Changed points
    common = [key for key in after.points if key in before.points]
    added_points = [key for key in after.points if key not in before.points]
    lost_points = [key for key in before.points if key not in after.points]
    if lost_points:
        raise LogicError(f"points of 1.0 missing from the patched netlist: {lost_points[:5]}")
    verdicts = sweep_miter(graph, [(before.points[key], after.points[key]) for key in common],
                           os.path.join(arguments.out, "points"))
    changed = [key for key, equal in zip(common, verdicts) if not equal]
    with open(os.path.join(arguments.out, "changed_points.txt"), "w") as handle:
        handle.write("# Changed points: the 1.0 synthesized netlist proved against the patched one, register by\n"
                     "# register, at clock-gate enables, SRAM inputs and ports. Written by eco/derive_patch.py.\n")
        handle.write(f"# {len(common)} points compared, {len(common) - len(changed)} proved equal, "
                     f"{len(changed)} proved different, {len(added_points)} new\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in added_points:
            handle.write(f"new {key}\n")
    print(f"Changed points: {len(changed)} of {len(common)} proved different, {len(added_points)} new "
          f"({collections.Counter(key.split(':')[0] for key in changed)})")

    # The layout must equal 1.0 at every changed point before the patch
    layout_pairs = []
    for key in changed:
        if key not in layout.points:
            raise LogicError(f"changed point {key} is not in the 1.0 layout")
        layout_pairs.append((before.points[key], layout.points[key]))
    if not all(sweep_miter(graph, layout_pairs, os.path.join(arguments.out, "layout_points"))):
        raise LogicError("the 1.0 layout differs from the 1.0 netlist at a changed point")

    # Nets of the layout by function
    locations = read_locations(arguments.def_path)
    layout_nets = collections.defaultdict(list)
    for net, literal in layout.literal.items():
        if net.startswith("1'b") or net not in layout.driver and net not in layout.netlist.inputs:
            continue
        layout_nets[literal].append(net)
    values = graph.simulate(1024, seed=7)
    by_signature = signature_table(graph, values, layout_nets)

    def driver_location(net):
        driver = layout.driver.get(net)
        if driver is None:
            return None
        return locations.get(driver[0])

    def choose(literal, near):
        """The layout net of this function whose driver is nearest; hold-cell outputs last."""
        def cost(net):
            driver = layout.driver.get(net)
            held = driver is not None and HOLD_CELL.match(layout.netlist.instances.get(driver[0], ("",))[0]) is not None
            place = driver_location(net)
            distance = abs(place[0] - near[0]) + abs(place[1] - near[1]) if place and near else 0
            return (held, distance, net)
        return min(layout_nets[literal], key=cost)

    arrival = {}
    with open(arguments.arrival) as handle:
        for line in handle:
            if not line.startswith("#"):
                name, value = line.split()
                arrival[name] = float(value)
    if len(arrival) < len(layout_nets) // 2:
        raise LogicError(f"{arguments.arrival} times only {len(arrival)} nets")

    # Longest run of patched cells from a net to a changed point
    point_pin_set = set()
    for key in changed + added_points:
        instance, pin = after.point_pins[key]
        if pin:
            point_pin_set.add((instance, pin))
    depth_memo = {}

    def depth(net):
        """-1 where the net reaches no changed point through logic."""
        if net in depth_memo:
            return depth_memo[net]
        depth_memo[net] = -1
        best = -1
        for instance, pin in after.loads.get(net, []):
            if instance == "assign":
                continue
            if (instance, pin) in point_pin_set:
                best = max(best, 0)
                continue
            cell_name, pins = after.netlist.instances[instance]
            cell = cells.get(cell_name)
            if cell is None or cell.kind != "logic":
                continue
            for output in cell.outputs:
                for bit in pins.get(output, []):
                    below = depth(bit)
                    if below >= 0:
                        best = max(best, 1 + below)
        depth_memo[net] = best
        return best

    def in_time(layout_literal, net):
        latest = min((arrival.get(name, 0.0) for name in layout_nets[layout_literal]), default=0.0)
        return latest + STAGE_PS * (depth(net) + 1) <= CUT_BUDGET_PS

    # The new logic, walked back from a set of patched nets to nets proved equal to layout nets
    def walk_back(start_nets, label):
        refused = set()
        for attempt in range(8):
            copied = []
            cuts = {}
            pending_pairs = {}
            visited = set()
            stack = list(start_nets)
            while stack:
                current = stack.pop()
                if current in cuts or current in visited:
                    continue
                visited.add(current)
                literal = after.net(current)
                if literal in (0, 1):
                    cuts[current] = literal
                    continue
                driver = after.driver.get(current)
                is_register = driver is not None and driver[0] != "assign" and \
                    cells.get(after.netlist.instances[driver[0]][0]) is not None and \
                    cells[after.netlist.instances[driver[0]][0]].kind != "logic"
                if literal in layout_nets and current not in refused and (is_register or in_time(literal, current)):
                    cuts[current] = literal
                    continue
                matches = [match for match in by_signature.get(graph.value(values, literal), [])
                           if is_register or in_time(match, current)]
                if matches and current not in refused:
                    cuts[current] = matches[0]
                    pending_pairs[current] = (literal, matches[0])
                    continue
                driver = after.driver.get(current)
                if driver is None or driver[0] == "assign":
                    raise LogicError(f"patched net {current} has no driver cell and no equal in the layout")
                instance = driver[0]
                if instance in copied:
                    continue
                copied.append(instance)
                cell_name, pins = after.netlist.instances[instance]
                cell = cells[cell_name]
                for pin in cell.inputs:
                    if cell.kind == "flop" and pin == "CLK":
                        continue
                    stack.extend(pins.get(pin, []))
            if not pending_pairs:
                return copied, cuts, visited
            names = sorted(pending_pairs)
            proofs = sweep_miter(graph, [pending_pairs[name] for name in names],
                                 os.path.join(arguments.out, f"{label}{attempt}"))
            failed = [name for name, equal in zip(names, proofs) if not equal]
            print(f"Cut points of {label}, round {attempt + 1}: {len(names) - len(failed)} of {len(names)} proved equal")
            if not failed:
                return copied, cuts, visited
            refused.update(failed)
        raise LogicError(f"cut points of {label} still unproved after eight rounds")

    def point_net(key):
        instance, pin = after.point_pins[key]
        if key.startswith("port:"):
            raise LogicError(f"output port {key} changed; the patch does not rewire ports")
        if key in added_points:
            return after.netlist.instances[instance][1]["QN"][0]
        return after.netlist.instances[instance][1][pin][0]

    remaining = list(changed)
    starts = [point_net(key) for key in remaining + added_points]
    order, cuts, _ = walk_back(starts, "cuts")
    targets = []
    for key in remaining + added_points:
        if key in added_points:
            continue
        instance, pin = after.point_pins[key]
        targets.append((key, instance, pin, point_net(key)))

    # The copied logic as one module, synthesized again for the arrival of its inputs: the patched
    # netlist's gates were sized and ordered for its own logic, not for the 1.0 nets at the cuts
    flops = [instance for instance in order if cells[after.netlist.instances[instance][0]].kind == "flop"]
    logic = [instance for instance in order if instance not in flops]
    module_inputs, module_outputs = module_ports(after, cells, logic, flops, cuts, [net for _, _, _, net in targets])
    if not arguments.patch_netlist:
        write_patch_module(after, cells, logic, module_inputs, module_outputs, cuts,
                           {net: arrival.get(choose(cuts[net], None), 0.0) if cuts.get(net) not in (0, 1, None)
                            else FLOP_ARRIVAL_PS for net in module_inputs}, arguments.out)
        print(f"Patch module: {len(logic)} gates copied, {len(module_inputs)} inputs, {len(module_outputs)} outputs; "
              f"written to {arguments.out}/patch_module.v for synthesis")
        return
    records, alias = read_patch_netlist(arguments.patch_netlist, cells, module_inputs, module_outputs, cuts)

    # Names in the layout: new cells and nets, and the layout net behind each cut
    # The database keeps the brackets of a register's name escaped, as the netlist reader gives them
    new_cell_name = {instance: instance.replace("[", "\\[").replace("]", "\\]") for instance in flops}
    new_net_name = {}
    for name, _, _ in records:
        new_cell_name[name] = name
    records = [(instance, *after.netlist.instances[instance]) for instance in flops] + records
    near = {}
    for key, instance, pin, net in targets:
        place = locations.get(instance)
        if place is None:
            raise LogicError(f"changed point {key}: {instance} is not placed in the 1.0 layout")
        near[net] = place

    def location_hint(net):
        return near.get(net) or next(iter(near.values()))

    cut_net = {}
    for net, literal in cuts.items():
        if literal in (0, 1):
            continue
        cut_net[net] = choose(literal, location_hint(net))

    changes = []
    ties = []
    added = collections.Counter()
    net_index = 0
    rerouted = set()
    for instance, cell_name, pins in records:
        cell = cells[cell_name]
        pins = {pin: [alias.get(bit, bit) for bit in bits] for pin, bits in pins.items()}
        master = cell_name
        if cell.kind == "flop":
            twin = SCAN_TWIN.match(cell_name)
            if not twin:
                raise LogicError(f"new register {instance} is a {cell_name}, which has no scan twin")
            master = f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}"
        changes.append(f"cell {new_cell_name[instance]} {master}")
        added[master] += 1
        for pin, bits in pins.items():
            if not bits or (cell.kind == "flop" and pin == "CLK"):
                continue
            net = bits[0]
            if net.startswith("1'b"):
                cuts[net] = int(net[-1])
            if net in cuts and cuts[net] in (0, 1):
                # A constant input gets a tie cell of its own
                tie = f"eco1_tie_{len(ties)}"
                ties.append(tie)
                master, output = ("TIEHIx1_ASAP7_75t_R", "H") if cuts[net] else ("TIELOx1_ASAP7_75t_R", "L")
                changes.extend([f"cell {tie} {master}", f"net {tie}_net", f"connect {tie} {output} {tie}_net",
                                f"connect {new_cell_name[instance]} {pin} {tie}_net"])
                added[master] += 1
                rerouted.add(f"{tie}_net")
                continue
            if net in cut_net:
                layout_net = cut_net[net]
                rerouted.add(layout_net)
            else:
                if net not in new_net_name:
                    new_net_name[net] = f"eco1_net_{net_index}"
                    net_index += 1
                    changes.append(f"net {new_net_name[net]}")
                layout_net = new_net_name[net]
                rerouted.add(layout_net)
            changes.append(f"connect {new_cell_name[instance]} {pin} {layout_net}")
        if cell.kind == "flop":
            changes.append(f"scan {new_cell_name[instance]}")

    # Changed points take the new logic, and the 1.0 gates that drive nothing then go
    removed = []
    loads = {net: list(items) for net, items in layout.loads.items()}
    for key, instance, pin, net in targets:
        net = alias.get(net, net)
        layout_net = cut_net.get(net) or new_net_name[net]
        old_net = layout.netlist.instances[instance][1][pin][0]
        changes.append(f"connect {instance} {pin} {layout_net}")
        rerouted.update({old_net, layout_net})
        loads[old_net] = [item for item in loads.get(old_net, []) if item != (instance, pin)]
    dead_candidates = [layout.netlist.instances[instance][1][pin][0] for _, instance, pin, _ in targets]
    ports = set(layout.netlist.inputs) | set(layout.netlist.outputs)
    kept_nets = set(cut_net.values())
    while dead_candidates:
        net = dead_candidates.pop()
        if loads.get(net) or net in ports or net in kept_nets:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "assign":
            continue
        instance = driver[0]
        cell_name, pins = layout.netlist.instances[instance]
        cell = cells.get(cell_name)
        if cell is None or cell.kind != "logic" or instance in removed:
            continue
        outputs = [bit for pin in cell.outputs for bit in pins.get(pin, [])]
        if any(loads.get(bit) or bit in ports or bit in kept_nets for bit in outputs):
            continue
        removed.append(instance)
        for pin in cell.inputs:
            for bit in pins.get(pin, []):
                loads[bit] = [item for item in loads.get(bit, []) if item[0] != instance]
                rerouted.add(bit)
                dead_candidates.append(bit)
        rerouted.update(outputs)
    for instance in removed:
        changes.append(f"remove {instance}")

    removed_by_master = collections.Counter(layout.netlist.instances[name][0] for name in removed)
    with open(os.path.join(arguments.out, "eco1_changes.txt"), "w") as handle:
        handle.write("# ECO 1 change list for the layout stage (flow/eco1.tcl), written by eco/derive_patch.py\n")
        handle.write("# cell NAME MASTER | net NAME | connect CELL PIN NET | scan FLOP | remove CELL\n")
        for line in changes:
            handle.write(line + "\n")
    flops = sum(count for master, count in added.items() if master.startswith("SDF"))
    summary = [
        f"changed points: {len(changed)} ({sum(1 for key in changed if key.startswith('state:'))} registers, "
        f"{sum(1 for key in changed if key.startswith('gate:'))} clock-gate enables), new registers: {len(added_points)}",
        f"cut nets: {len(cut_net)} layout nets, {sum(1 for value in cuts.values() if value in (0, 1))} constants",
        f"cells added: {sum(added.values())} ({flops} scan flops)",
        f"cells removed: {len(removed)}",
        f"nets to reroute: {len(rerouted)} ({len(new_net_name)} new, {len(rerouted) - len(new_net_name)} of 1.0), "
        f"before scan stitching and repair",
        "added by master: " + ", ".join(f"{master} {count}" for master, count in sorted(added.items())),
        "removed by master: " + ", ".join(f"{master} {count}" for master, count in sorted(removed_by_master.items())),
    ]
    with open(os.path.join(arguments.out, "derived.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    with open(os.path.join(arguments.out, "cut_nets.txt"), "w") as handle:
        for net in sorted(cut_net):
            handle.write(f"{net} {cut_net[net]}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except LogicError as error:
        print(f"FAIL derive patch: {error}")
        sys.exit(1)

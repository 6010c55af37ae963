#!/usr/bin/env python3
"""ECO: the synthesized patch on the spare cells of the base layout, and the change list.

Each patch cell and each new register gets a free spare of its master, placed by the pins that
it connects. Timing at SS, TT and FF is estimated from the layout's arrivals and the cells'
tables, and decides where a spare BUFx4 or a hold cell goes in. The change list, the derived
figures and the assignment are written for the layout stage.
"""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cell_timing  # noqa: E402
from cell_timing import arc_delay, corner_libraries, drive_resistance, read_cells, wire_capacitance, wire_delay  # noqa: E402
from derive_patch import SPARE_FLOP, SPARE_HOLD, SPARE_LOGIC, read_def, read_spares, read_timing  # noqa: E402
from logic import LogicError, Netlist  # noqa: E402

OUTPUTS = {"INVx1": "Y", "NAND2x1": "Y", "NOR2x1": "Y", "AOI22xp5": "Y", "OAI22xp5": "Y", "XOR2xp5": "Y",
           "BUFx4": "Y", "HB2xp67": "Y", "HB4xp67": "Y", "SDFHx1": "QN"}

# A patch gate may sit on a spare of another master whose other inputs stay on the tie net that
# they are on: an inverter on a NAND2 (B high) or a NOR2 (B low), a NOR2 on an AOI22 (A2 and B2
# high) or an OAI22 (A1 and A2 high). Each entry maps the gate's pins to the spare's.
SUBSTITUTES = {
    "INVx1_ASAP7_75t_L": [("INVx1_ASAP7_75t_L", {"A": "A", "Y": "Y"}),
                          ("NAND2x1_ASAP7_75t_L", {"A": "A", "Y": "Y"}),
                          ("NOR2x1_ASAP7_75t_L", {"A": "A", "Y": "Y"})],
    "NOR2x1_ASAP7_75t_L": [("NOR2x1_ASAP7_75t_L", {"A": "A", "B": "B", "Y": "Y"}),
                           ("AOI22xp5_ASAP7_75t_L", {"A": "A1", "B": "B1", "Y": "Y"}),
                           ("OAI22xp5_ASAP7_75t_L", {"A": "B1", "B": "B2", "Y": "Y"})],
}

# Setup slack at SS that a changed path keeps before a BUFx4 is tried on it, and that a tapped
# layout net keeps after its new load; hold slack at TT and FF that a changed path keeps
SETUP_MARGIN_PS = 10.0
HOLD_MARGIN_PS = 5.0
INPUT_SLEW_PS = 20.0

# Estimated slew at SS above which a spare gate's output net gets a BUFx4. The estimate has no
# wire resistance: its slowest net, 267 ps over 59 um, read 324 ps in the sign-off (limit 320).
SLEW_BUFFER_PS = 150.0


def master_kind(master):
    return master.split("_ASAP7")[0]


def output_pin(master):
    return OUTPUTS.get(master_kind(master), "Y")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Patch:
    """The synthesized patch as cells and nets, with the ports tied to layout nets and registers."""

    def __init__(self, netlist_path, ports_path):
        self.ports = {}
        with open(ports_path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                port, kind, source = line.split()[:3]
                self.ports[port] = (kind, source)
        netlist = Netlist(netlist_path)
        self.cells = {}                      # name: [master, {pin: net}]
        alias = {left: right for left, right in netlist.assigns}
        for name, (master, pins) in netlist.instances.items():
            if master not in SPARE_LOGIC:
                raise LogicError(f"{netlist_path}: {name} is a {master}, which no spare group holds")
            self.cells[name] = [master, {pin: alias.get(bits[0], bits[0]) for pin, bits in pins.items() if bits}]
        self.outputs = {}                    # output port: net in the patch
        for port in netlist.outputs:
            self.outputs[port] = alias.get(port, port)
        for port in self.outputs.values():
            if port.startswith("1'b"):
                raise LogicError(f"{netlist_path}: an output of the patch is constant")


def trace_clock_root(layout, net):
    """The clock net above a chain of buffers and inverters."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout_driver(layout, net)
        if driver is None:
            return net
        master, pins = layout.instances[driver[0]]
        if not re.match(r"^(BUF|INV|CKINV|HB)", master) or "A" not in pins:
            return net
        net = pins["A"][0]
    return net


_drivers = {}


def layout_driver(layout, net):
    if not _drivers:
        for name, (master, pins) in layout.instances.items():
            for pin, bits in pins.items():
                if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") and bits:
                    _drivers[bits[0]] = (name, pin)
    return _drivers.get(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="folder of the cut stage and the patch synthesis")
    parser.add_argument("--layout", required=True, help="base routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="base routed DEF")
    parser.add_argument("--spares", required=True, help="base spare list")
    parser.add_argument("--timing", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    patch = Patch(os.path.join(arguments.patch, "patch_synth.v"), os.path.join(arguments.patch, "patch_ports.txt"))
    layout = Netlist(arguments.layout)
    components, def_nets = read_def(arguments.def_path)
    spares = read_spares(arguments.spares)
    timing = {corner: read_timing(path) for corner, path in zip(("SS", "TT", "FF"), arguments.timing)}

    def place(instance):
        if instance in spares:
            return spares[instance]["x"], spares[instance]["y"]
        if instance not in components:
            raise LogicError(f"{instance} is not placed in the base layout")
        return components[instance][2], components[instance][3]

    def def_net(net):
        if net not in def_nets:
            raise LogicError(f"net {net} is not in the base DEF")
        return def_nets[net]

    def def_instance(instance):
        return components[instance][0] if instance in components else instance

    # Points: output ports to registers. Changed registers are design cells; new ones take spare flops.
    points = {}
    for port, (kind, source) in patch.ports.items():
        if kind == "point":
            points[port] = source.split(":", 1)[1]
    new_registers = sorted({register for register in points.values() if register not in layout.instances} |
                           {source for kind, source in patch.ports.values() if kind == "register"})

    # Spare flops of core_clk groups take the new registers. A group is on core_clk when its flops'
    # clock comes from the same root as that of a changed register.
    reference = next(register for register in points.values() if register in layout.instances)
    core_root = trace_clock_root(layout, layout.instances[reference][1]["CLK"][0])
    group_roots = collections.defaultdict(set)
    for name, spare in spares.items():
        if spare["master"] == SPARE_FLOP:
            group_roots[spare["group"]].add(trace_clock_root(layout, layout.instances[name][1]["CLK"][0]))
    core_groups = {group for group, roots in group_roots.items() if roots == {core_root}}
    print(f"Spare groups on core_clk: {len(core_groups)} of {len({spare['group'] for spare in spares.values()})}")

    # Movable objects: patch cells and new registers; fixed pins: layout cells
    objects = {}        # name: master
    for name, (master, _) in patch.cells.items():
        objects[name] = master
    for register in new_registers:
        objects[register] = SPARE_FLOP

    # Nets of the patch: driver and loads as (object or layout instance, pin)
    nets = collections.defaultdict(lambda: {"driver": None, "loads": [], "layout": None})

    def port_net(port):
        kind, source = patch.ports[port]
        if kind == "net":
            return f"layout:{source}"
        if kind == "register":
            return f"register:{source}"
        raise LogicError(f"port {port} of kind {kind} is no input")

    def patch_net(net):
        if net in patch.ports and patch.ports[net][0] != "point":
            return port_net(net)
        if net.startswith("1'b"):
            return f"constant:{net[-1]}"
        return f"patch:{net}"

    for name, (master, pins) in patch.cells.items():
        out = output_pin(master)
        for pin, net in pins.items():
            key = patch_net(net)
            if pin == out:
                nets[key]["driver"] = (name, pin)
            else:
                nets[key]["loads"].append((name, pin))
    for port, register in points.items():
        key = patch_net(patch.outputs[port])
        nets[key]["loads"].append((register, "D"))
    for key, net in nets.items():
        if key.startswith("layout:"):
            source = key.split(":", 1)[1]
            net["layout"] = source
            net["driver"] = layout_driver(layout, source) or ("port", source)
        elif key.startswith("register:"):
            net["driver"] = (key.split(":", 1)[1], "QN")
        elif key.startswith("constant:"):
            net["driver"] = ("tie", key.split(":", 1)[1])
        elif net["driver"] is None:
            raise LogicError(f"patch net {key} has no driver")

    # Placement: each movable object at the mean of the pins it meets, then a free spare of its
    # master nearest that point, then swaps and moves while the total wire falls
    fixed = {}

    def fixed_place(instance):
        if instance not in fixed:
            fixed[instance] = place(instance) if instance != "port" else None
        return fixed[instance]

    def pins_of(key):
        net = nets[key]
        return [net["driver"]] + net["loads"]

    object_nets = collections.defaultdict(list)
    for key in nets:
        if key.startswith("constant:"):
            continue
        for instance, _ in pins_of(key):
            if instance in objects:
                object_nets[instance].append(key)
    positions = {}
    anchors = [fixed_place(instance) for key in nets for instance, _ in pins_of(key)
               if instance not in objects and instance not in ("port", "tie") and fixed_place(instance)]
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    for name in objects:
        positions[name] = centre
    for _ in range(60):
        for name in objects:
            points_met = []
            for key in object_nets[name]:
                for instance, _ in pins_of(key):
                    if instance == name or instance in ("port", "tie"):
                        continue
                    spot = positions[instance] if instance in objects else fixed_place(instance)
                    if spot:
                        points_met.append(spot)
            if points_met:
                positions[name] = (sum(x for x, _ in points_met) / len(points_met),
                                   sum(y for _, y in points_met) / len(points_met))

    def substitutes(master):
        if master in SUBSTITUTES:
            return SUBSTITUTES[master]
        pins = {pin: pin for pin in ("A", "B", "A1", "A2", "B1", "B2", "D", "Y", "QN")}
        return [(master, pins)]

    pin_maps = {}
    free = collections.defaultdict(list)
    for name, spare in sorted(spares.items()):
        if spare["master"] in SPARE_LOGIC or spare["master"] in SPARE_HOLD:
            free[spare["master"]].append(name)
        elif spare["master"] == SPARE_FLOP and spare["group"] in core_groups:
            free[SPARE_FLOP].append(name)
    assigned = {}
    order = sorted(objects, key=lambda name: -len(object_nets[name]))

    def options(name):
        return [(spare, pins) for master, pins in substitutes(objects[name]) for spare in free[master]]

    def occupy(name, spare, pins):
        free[spares[spare]["master"]].remove(spare)
        assigned[name] = spare
        pin_maps[name] = pins

    def release(name):
        free[spares[assigned[name]]["master"]].append(assigned[name])
        del assigned[name]

    for name in order:
        choices = options(name)
        if not choices:
            raise LogicError(f"no free spare for {name}, a {objects[name]}")
        spare, pins = min(choices, key=lambda item: distance((spares[item[0]]["x"], spares[item[0]]["y"]), positions[name]))
        occupy(name, spare, pins)

    def spot(instance):
        if instance in assigned:
            spare = spares[assigned[instance]]
            return spare["x"], spare["y"]
        return fixed_place(instance)

    def net_length(key):
        places = [spot(instance) for instance, _ in pins_of(key) if instance not in ("port", "tie")]
        places = [item for item in places if item]
        if len(places) < 2:
            return 0.0
        xs, ys = [x for x, _ in places], [y for _, y in places]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def cost(names):
        keys = {key for name in names for key in object_nets[name]}
        return sum(net_length(key) for key in keys)

    improved = True
    while improved:
        improved = False
        for name in order:
            current = cost([name])
            for spare, pins in options(name):
                old_spare, old_pins = assigned[name], pin_maps[name]
                release(name)
                occupy(name, spare, pins)
                if cost([name]) < current - 1e-6:
                    current = cost([name])
                    improved = True
                else:
                    release(name)
                    occupy(name, old_spare, old_pins)
            for other in order:
                if other == name or objects[other] != objects[name]:
                    continue
                before = cost([name, other])
                assigned[name], assigned[other] = assigned[other], assigned[name]
                pin_maps[name], pin_maps[other] = pin_maps[other], pin_maps[name]
                if cost([name, other]) < before - 1e-6:
                    improved = True
                else:
                    assigned[name], assigned[other] = assigned[other], assigned[name]
                    pin_maps[name], pin_maps[other] = pin_maps[other], pin_maps[name]

    # Tie nets of the spares in use, and the net on each pin
    spare_pins = {name: {pin: bits[0] for pin, bits in layout.instances[name][1].items() if bits}
                  for name in spares if name in layout.instances}

    # Timing before routing
    masters_needed = set(SPARE_LOGIC) | set(SPARE_HOLD) | {SPARE_FLOP}
    for key, net in nets.items():
        if net["layout"] and net["driver"][0] not in ("port",):
            masters_needed.add(layout.instances[net["driver"][0]][0])
    for register in points.values():
        if register in layout.instances:
            masters_needed.add(layout.instances[register][0])
    libraries = {corner: read_cells(corner_libraries(arguments.flow_home, corner), masters_needed)
                 for corner in ("SS", "TT", "FF")}

    inserted = []       # (spare, master, net key, where, reason)

    def actual(name, pin):
        return spares[assigned[name]]["master"], pin_maps[name].get(pin, pin)

    def pin_capacitance(instance, pin, corner):
        if instance in objects:
            master, pin = actual(instance, pin)
        elif instance in layout.instances:
            master = layout.instances[instance][0]
        else:
            return 0.0
        return libraries[corner][master].capacitance.get(pin, 0.0)

    net_slews = {}

    def analyse(corner, late):
        """Arrival at every patch net's driver and at each register's D pin, and the added delay of
        each tapped layout net."""
        nets_timing, clocks, _ = timing[corner]
        arrival, slew, added = {}, {}, {}
        done = set()
        pending = [key for key in nets]
        while pending:
            progress = False
            for key in list(pending):
                net = nets[key]
                driver, pin = net["driver"]
                if key.startswith("constant:"):
                    arrival[key], slew[key] = (-math.inf if late else math.inf), INPUT_SLEW_PS
                elif net["layout"]:
                    times = nets_timing.get(net["layout"])
                    if times is None or times[0 if late else 1] is None:
                        raise LogicError(f"{corner}: no arrival for layout net {net['layout']}")
                    load = wire_capacitance(net_length(key)) + sum(pin_capacitance(i, p, corner) for i, p in net["loads"])
                    extra = 0.0
                    if driver != "port":
                        extra = drive_resistance(libraries[corner][layout.instances[driver][0]], pin) * load if late else 0.0
                    added[key] = extra
                    arrival[key], slew[key] = times[0 if late else 1] + extra, INPUT_SLEW_PS * 2
                elif key.startswith("register:"):
                    register = key.split(":", 1)[1]
                    clock = clocks[assigned[register]][0 if late else 1]
                    load = wire_capacitance(net_length(key)) + sum(pin_capacitance(i, p, corner) for i, p in net["loads"])
                    delay, out_slew = arc_delay(libraries[corner][SPARE_FLOP], "CLK", "QN", INPUT_SLEW_PS * 2, load, late)
                    arrival[key], slew[key] = clock + delay, out_slew
                else:
                    master, pins = objects[driver], patch.cells[driver][1]
                    inputs = [patch_net(net_name) for input_pin, net_name in pins.items() if input_pin != pin]
                    if any(item not in done for item in inputs):
                        continue
                    load = wire_capacitance(net_length(key)) + sum(pin_capacitance(i, p, corner) for i, p in net["loads"])
                    best = None
                    for input_pin, net_name in pins.items():
                        if input_pin == pin:
                            continue
                        source = patch_net(net_name)
                        here = spot(driver)
                        wire = max((wire_delay(distance(spot(nets[source]["driver"][0]) or here, here), 1.0)
                                    for _ in [0]), default=0.0) if nets[source]["driver"][0] not in ("port", "tie") else 0.0
                        spare_master, spare_input = actual(driver, input_pin)
                        delay, out_slew = arc_delay(libraries[corner][spare_master], spare_input, actual(driver, pin)[1],
                                                    slew[source], load, late)
                        time = arrival[source] + (wire if late else 0.0) + delay
                        if best is None or (time > best[0] if late else time < best[0]):
                            best = (time, out_slew)
                    arrival[key], slew[key] = best
                done.add(key)
                pending.remove(key)
                progress = True
            if not progress:
                raise LogicError(f"{corner}: the patch has a loop through {pending[:3]}")
        endpoints = {}
        for port, register in points.items():
            key = patch_net(patch.outputs[port])
            driver = nets[key]["driver"][0]
            target = spot(register)
            source = spot(driver) if driver not in ("port", "tie") else target
            wire = wire_delay(distance(source, target), pin_capacitance(register, "D", corner)) if late else 0.0
            endpoints[register] = (arrival[key] + wire, key)
        if corner == "SS" and late:
            net_slews.clear()
            net_slews.update(slew)
        return arrival, endpoints, added

    def requirements(corner):
        """Setup (SS) or hold (TT, FF) requirement at each register's D pin."""
        _, clocks, data = timing[corner]
        late = corner == "SS"
        offsets = []
        for register in points.values():
            if register in data and data[register][0 if late else 1] is not None and register in clocks:
                clock = clocks[register][1 if late else 0]
                offsets.append(data[register][0 if late else 1] - clock)
        # The largest setup offset and the largest hold offset are those of a plain core_clk
        # register; the read data register has a tighter bound for the register port
        offset = max(offsets)
        result = {}
        for register in points.values():
            if register in data and data[register][0 if late else 1] is not None:
                result[register] = data[register][0 if late else 1]
            else:
                clock = clocks[assigned[register]][1 if late else 0]
                result[register] = clock + offset
        return result

    def report(label):
        lines = []
        _, setup, added = analyse("SS", True)
        need = requirements("SS")
        worst = {}
        for register, (time, key) in setup.items():
            worst[register] = need[register] - time
            lines.append(f"setup SS {register}: arrival {time:.1f} ps, required {need[register]:.1f}, slack {worst[register]:+.1f}")
        for corner in ("TT", "FF"):
            _, hold, _ = analyse(corner, False)
            need_hold = requirements(corner)
            for register, (time, key) in hold.items():
                slack = time - need_hold[register]
                worst[(corner, register)] = slack
                lines.append(f"hold {corner} {register}: arrival {time:.1f} ps, required {need_hold[register]:.1f}, slack {slack:+.1f}")
        for key, extra in added.items():
            lines.append(f"load SS {nets[key]['layout']}: {extra:.1f} ps added by the patch's loads")
        print(f"Timing {label}: worst setup {min(v for k, v in worst.items() if not isinstance(k, tuple)):+.1f} ps, "
              f"worst hold {min(v for k, v in worst.items() if isinstance(k, tuple)):+.1f} ps")
        return lines, worst, added

    def take_spare(master, near):
        options = free[master]
        if not options:
            return None
        best = min(options, key=lambda spare: distance((spares[spare]["x"], spares[spare]["y"]), near))
        options.remove(best)
        return best

    def insert(master, key, reason, near, on_loads=None):
        """A spare of the master between the net's driver and some of its loads."""
        spare = take_spare(master, near)
        if spare is None:
            return None
        name = f"{SPARE_LOGIC.get(master) or SPARE_HOLD.get(master)}_{len(inserted)}"
        objects[name] = master
        assigned[name] = spare
        pin_maps[name] = {"A": "A", "Y": "Y"}
        loads = on_loads if on_loads is not None else list(nets[key]["loads"])
        new_key = f"patch:{name}_out"
        nets[new_key] = {"driver": (name, "Y"), "loads": loads, "layout": None}
        nets[key]["loads"] = [item for item in nets[key]["loads"] if item not in loads] + [(name, "A")]
        for instance, pin in loads:
            if instance in patch.cells:
                for cell_pin, net_name in patch.cells[instance][1].items():
                    if cell_pin == pin:
                        patch.cells[instance][1][cell_pin] = f"{name}_out"
            for port, register in points.items():
                if instance == register and pin == "D":
                    patch.outputs[port] = f"{name}_out"
        patch.cells[name] = [master, {"A": key.split(":", 1)[1] if key.startswith("patch:") else
                                      next(port for port in patch.ports if patch_net(port) == key), "Y": f"{name}_out"}]
        object_nets[name] = [key, new_key]
        inserted.append((spare, master, key, reason))
        return name

    # Setup: a BUFx4 beside the driver of a tapped layout net whose own paths would lose more
    # than their slack to the patch's load, and on the longest net of a failing changed path
    lines, worst, added = report("as mapped")
    for key, extra in sorted(added.items()):
        net = nets[key]
        driver = net["driver"][0]
        slack = timing["SS"][0].get(net["layout"], (None, None, None))[2]
        if driver != "port" and slack is not None and extra > slack - SETUP_MARGIN_PS:
            insert("BUFx4_ASAP7_75t_L", key, f"the patch's loads add {extra:.1f} ps to {net['layout']}, "
                   f"whose paths have {slack:+.1f} ps at SS", spot(driver))
    lines, worst, added = report("after load buffers")
    for register, slack in list(worst.items()):
        if isinstance(register, tuple) or slack >= SETUP_MARGIN_PS:
            continue
        _, setup, _ = analyse("SS", True)
        key = setup[register][1]
        longest = max((k for k in nets if any(i in objects for i, _ in pins_of(k))), key=net_length)
        if net_length(longest) > 20.0:
            insert("BUFx4_ASAP7_75t_L", longest, f"setup slack {slack:+.1f} ps at {register} with "
                   f"{net_length(longest):.1f} um of wire", spot(nets[longest]["driver"][0]) or centre)
    lines, worst, added = report("after setup buffers")

    # Slew: a BUFx4 beside a spare gate whose output net is slow at SS, as long wires make it
    for key in sorted(nets):
        driver = nets[key]["driver"][0]
        if driver not in objects or objects[driver] in ("BUFx4_ASAP7_75t_L", SPARE_FLOP):
            continue
        if net_slews.get(key, 0.0) > SLEW_BUFFER_PS:
            insert("BUFx4_ASAP7_75t_L", key, f"estimated slew {net_slews[key]:.1f} ps at SS with "
                   f"{net_length(key):.1f} um of wire", spot(driver))
    lines, worst, added = report("after slew buffers")
    for key in sorted(nets):
        if key in net_slews and nets[key]["driver"][0] in objects:
            lines.append(f"slew SS {key}: {net_slews[key]:.1f} ps estimated, {net_length(key):.1f} um of wire")

    # Hold: a spare hold cell before the D pin of a register whose hold fails at TT or FF
    for (corner, register), slack in sorted((k, v) for k, v in worst.items() if isinstance(k, tuple)):
        if slack >= HOLD_MARGIN_PS:
            continue
        _, setup, _ = analyse("SS", True)
        key = setup[register][1]
        loads = [(register, "D")]
        for master in ("HB2xp67_ASAP7_75t_L", "HB4xp67_ASAP7_75t_L"):
            name = insert(master, key, f"hold slack {slack:+.1f} ps at {corner} on {register}", spot(register), loads)
            lines, worst, added = report(f"with {master} on {register}")
            if all(v >= HOLD_MARGIN_PS for k, v in worst.items() if isinstance(k, tuple) and k[1] == register):
                break

    # The change list
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f"eco_{len(net_names)}"
        return net_names[key]

    def layout_name(key):
        net = nets[key]
        if net["layout"]:
            return def_net(net["layout"])
        if key.startswith("register:"):
            return def_net(spare_pins[assigned[key.split(':', 1)[1]]]["QN"])
        return new_net(key)

    changes = []
    changed_nets = set()
    tie_left = []
    for name in sorted(objects, key=lambda item: assigned[item]):
        spare = assigned[name]
        master = objects[name]
        if master == SPARE_FLOP:
            continue
        pins = {pin_maps[name].get(pin, pin): net for pin, net in patch.cells[name][1].items()}
        out = output_pin(master)
        for pin in sorted(spare_pins[spare]):
            if pin == out:
                continue
            if pin in pins:
                key = patch_net(pins[pin])
                if key.startswith("constant:"):
                    tie = f"spare_{spares[spare]['group']}_{'high' if key.endswith('1') else 'low'}"
                    if spare_pins[spare][pin] != tie:
                        changes.append(f"connect {spare} {pin} {tie}")
                        changed_nets.update({tie, spare_pins[spare][pin]})
                    else:
                        tie_left.append(f"{spare}/{pin} on {tie}")
                    continue
                target = layout_name(key)
                changes.append(f"connect {spare} {pin} {target}")
                changed_nets.update({target, spare_pins[spare][pin]})
            else:
                tie_left.append(f"{spare}/{pin} on {spare_pins[spare][pin]}")
        key = next(k for k, net in nets.items() if net["driver"] == (name, output_pin(objects[name])))
        target = layout_name(key)
        changes.append(f"connect {spare} {out} {target}")
        changed_nets.add(target)
    for port, register in sorted(points.items(), key=lambda item: item[1]):
        key = patch_net(patch.outputs[port])
        instance = assigned.get(register, register)
        old = spare_pins[instance]["D"] if instance in spare_pins else layout.instances[register][1]["D"][0]
        target = layout_name(key)
        changes.append(f"connect {def_instance(instance)} D {target}")
        changed_nets.update({target, old})
    for key, net in nets.items():
        if net["layout"] or key.startswith("register:"):
            changed_nets.add(layout_name(key))

    # Check names against the DEF before anything is written
    for line in changes:
        _, instance, pin, net = line.split()
        if instance.replace("\\", "") not in components:
            raise LogicError(f"change list names {instance}, which the DEF lacks")

    used = collections.Counter(spares[assigned[name]]["master"] for name in objects)
    with open(os.path.join(arguments.out, "changes.txt"), "w") as handle:
        handle.write("# ECO change list on the base layout's routed database: connect INSTANCE PIN NET\n")
        handle.write("# Instance and net names as in the base DEF; new nets are eco_*\n")
        handle.write("\n".join(changes) + "\n")

    with open(os.path.join(arguments.out, "assignment.txt"), "w") as handle:
        handle.write("# cell function spare spare_master group distance_um (sum of Manhattan distances to the pins it meets), "
                     "then each pin met with its distance\n")
        for name in sorted(objects, key=lambda item: assigned[item]):
            spare = assigned[name]
            here = (spares[spare]["x"], spares[spare]["y"])
            met = []
            for key in object_nets[name]:
                for instance, pin in pins_of(key):
                    if instance == name or instance in ("port", "tie"):
                        continue
                    place_met = spot(instance)
                    if place_met:
                        met.append((instance, pin, distance(here, place_met)))
            total = sum(item[2] for item in met)
            handle.write(f"{name} {objects[name]} {spare} {spares[spare]['master']} {spares[spare]['group']} {total:.1f} "
                         + " ".join(f"{instance}/{pin}:{length:.1f}" for instance, pin, length in met) + "\n")

    with open(os.path.join(arguments.out, "timing.txt"), "w") as handle:
        handle.write("# Timing before routing: layout arrivals, the cells' tables and wire by distance\n")
        handle.write("\n".join(lines) + "\n")
        for spare, master, key, reason in inserted:
            handle.write(f"inserted {spare} {master} on {nets[key]['layout'] or key}: {reason}\n")
        if not inserted:
            handle.write("inserted none: every changed path meets setup at SS and hold at TT and FF as mapped\n")

    spare_groups = sorted({spares[assigned[name]]["group"] for name in objects})
    tie_nets = sorted(net for net in changed_nets if net.startswith("spare_") and net.endswith(("_high", "_low")))
    summary = [f"spares used: {len(objects)} in {len(spare_groups)} groups ({', '.join(spare_groups)})"]
    summary += [f"  {master} {count}" for master, count in sorted(used.items())]
    summary.append(f"nets whose pins change: {len(changed_nets)} ({len(net_names)} new, "
                   f"{len(changed_nets) - len(net_names) - len(tie_nets)} of the base, {len(tie_nets)} tie nets)")
    summary.append(f"pins connected: {len(changes)}")
    summary.append(f"inputs left on tie nets: {len(tie_left)}")
    with open(os.path.join(arguments.out, "derived.txt"), "w") as handle:
        handle.write("# ECO figures derived from the patch before the layout run\n")
        handle.write("\n".join(summary) + "\n")
        handle.write("changed points:\n")
        with open(os.path.join(arguments.patch, "changed_points.txt")) as points_file:
            for line in points_file:
                if not line.startswith("#"):
                    handle.write("  " + line)
        handle.write("nets whose pins change:\n")
        for net in sorted(changed_nets):
            handle.write(f"  {net}\n")
        handle.write("inputs of used spares left on their tie nets:\n")
        for item in tie_left:
            handle.write(f"  {item}\n")
    print("\n".join(summary))


if __name__ == "__main__":
    try:
        main()
    except (LogicError, cell_timing.TimingError) as error:
        print(f"FAIL ECO patch: {error}")
        sys.exit(1)

"""Delay tables of a few library cells, and the wire estimate, for timing before routing."""

import bisect
import glob
import gzip
import os
import re

# Signal wire of the platform's estimate (setRC.tcl): kohm and fF per um, so kohm * fF = ps
WIRE_OHM_PER_UM = 0.0323
WIRE_FF_PER_UM = 0.173


class TimingError(Exception):
    pass


class Table:
    def __init__(self, slews, loads, values):
        self.slews = slews
        self.loads = loads
        self.values = values

    def lookup(self, slew, load):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            position = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            low, high = axis[position], axis[position + 1]
            return position, position + 1, (value - low) / (high - low)

        i0, i1, fi = bracket(self.slews, slew)
        j0, j1, fj = bracket(self.loads, load)
        v = self.values
        top = v[i0][j0] + (v[i0][j1] - v[i0][j0]) * fj
        bottom = v[i1][j0] + (v[i1][j1] - v[i1][j0]) * fj
        return top + (bottom - top) * fi


class CellTiming:
    def __init__(self, name):
        self.name = name
        self.capacitance = {}     # input pin: fF
        self.arcs = {}            # (input pin, output pin): {table kind: Table}


def corner_libraries(flow_home, corner, vts=("LVT", "RVT", "SLVT")):
    base = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in vts:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{base}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*"))
            if not found:
                raise TimingError(f"no {group} {vt} library at {corner} in {base}")
            paths.append(found[0])
    return paths


def block(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise TimingError("unbalanced Liberty group")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def read_cells(paths, names):
    """Timing of the named cells; each must be found in one of the files."""
    wanted = set(names)
    cells = {}
    for path in paths:
        if not wanted - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            cells[name] = parse_cell(name, block(text, match.end()))
    missing = wanted - set(cells)
    if missing:
        raise TimingError(f"no timing for {sorted(missing)}")
    return cells


def parse_cell(name, body):
    cell = CellTiming(name)
    for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin = pin_match.group(1)
        pin_body = block(body, pin_match.end())
        head = pin_body.split("timing", 1)[0]
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", head)
        if re.search(r"direction\s*:\s*input", head) and capacitance:
            cell.capacitance[pin] = float(capacitance.group(1))
        for timing_match in re.finditer(r"\btiming\s*\(\s*\)", pin_body):
            timing_body = block(pin_body, timing_match.end())
            related = re.search(r"related_pin\s*:\s*\"?(\w+)\"?", timing_body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body)
            if not related or (kind and kind.group(1) not in ("combinational", "rising_edge")):
                continue
            tables = {}
            for table_match in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*\w*\s*\)", timing_body):
                table_body = block(timing_body, table_match.end())
                slews = numbers(re.search(r"index_1\s*\(([^)]*)\)", table_body).group(1))
                loads = numbers(re.search(r"index_2\s*\(([^)]*)\)", table_body).group(1))
                flat = numbers(re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1))
                rows = [flat[index * len(loads):(index + 1) * len(loads)] for index in range(len(slews))]
                tables[table_match.group(1)] = Table(slews, loads, rows)
            cell.arcs[(related.group(1), pin)] = tables
    return cell


def arc_delay(cell, input_pin, output_pin, slew, load, late):
    """Delay and output slew of one arc, the worse (late) or better of rise and fall."""
    tables = cell.arcs.get((input_pin, output_pin))
    if not tables:
        raise TimingError(f"{cell.name} has no arc from {input_pin} to {output_pin}")
    pick = max if late else min
    delay = pick(tables[kind].lookup(slew, load) for kind in ("cell_rise", "cell_fall") if kind in tables)
    out_slew = pick(tables[kind].lookup(slew, load) for kind in ("rise_transition", "fall_transition") if kind in tables)
    return delay, out_slew


def drive_resistance(cell, output_pin, slew=20.0):
    """Added delay per fF of load, from the slowest arc into the output, in ps per fF."""
    slopes = []
    for (input_pin, pin), tables in cell.arcs.items():
        if pin != output_pin:
            continue
        for kind in ("cell_rise", "cell_fall"):
            if kind in tables:
                table = tables[kind]
                low, high = table.loads[0], table.loads[min(3, len(table.loads) - 1)]
                slopes.append((table.lookup(slew, high) - table.lookup(slew, low)) / (high - low))
    if not slopes:
        raise TimingError(f"{cell.name} has no arc into {output_pin}")
    return max(slopes)


def wire_delay(length_um, load_ff):
    """Elmore delay of a wire of this length driving this load."""
    resistance = WIRE_OHM_PER_UM * length_um
    return resistance * (WIRE_FF_PER_UM * length_um / 2 + load_ff)


def wire_capacitance(length_um):
    return WIRE_FF_PER_UM * length_um

"""Gate-level netlists as one and-inverter graph, for the ECO's proofs.

Two netlists are read into one graph, with their registers, latches and SRAM outputs as
shared inputs, so that equal functions of the same registers become the same node where
their structure is alike. Random simulation sorts the rest, and a SAT solver settles each
pair that simulation cannot tell apart.
"""

import glob
import gzip
import os
import random
import re
import subprocess
import tempfile


class LogicError(Exception):
    pass


# Cell library

LIBERTY_TOKEN = re.compile(r'cell\s*\(\s*"?([\w]+)"?\s*\)|pin\s*\(\s*"?([\w]+)"?\s*\)|bus\s*\(\s*"?([\w]+)"?\s*\)'
                           r'|\b(direction|function|next_state|clocked_on|data_in|enable|state_function)\s*:\s*"?([^";]*)"?\s*;'
                           r'|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)|\b(statetable|clock_gating_integrated_cell)\b|([{}])')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin: function text
        self.kind = "logic"    # logic, flop, latch, clock_gate, macro
        self.state = None      # internal state name of a flop or latch
        self.next_state = None
        self.clock = None


def read_liberty(paths):
    """Cells by name, with pin directions and functions. Later files do not replace a cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = None
        group = []          # stack of (kind, name, depth)
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(10) == "{":
                depth += 1
                continue
            if match.group(10) == "}":
                depth -= 1
                while group and group[-1][2] > depth:
                    group.pop()
                if cell is not None and depth < cell_depth:
                    if cell.name not in cells:
                        cells[cell.name] = cell
                    cell = None
                pin = next((item[1] for item in reversed(group) if item[0] == "pin"), None)
                continue
            if match.group(1):
                cell = Cell(match.group(1))
                cell_depth = depth + 1
                group = [("cell", cell.name, depth + 1)]
                pin = None
                continue
            if cell is None:
                continue
            if match.group(2) or match.group(3):
                pin = match.group(2) or match.group(3)
                group.append(("pin", pin, depth + 1))
                continue
            key, value = match.group(4), match.group(5)
            if key == "direction" and pin is not None and len(group) == 2:
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif key == "function" and pin is not None and len(group) == 2:
                cell.outputs[pin] = value.strip()
            elif key == "next_state":
                cell.next_state = value.strip()
            elif key in ("clocked_on", "enable") and cell.kind in ("flop", "latch"):
                cell.clock = value.strip()
            elif key == "data_in":
                cell.next_state = value.strip()
            elif match.group(6):
                cell.kind = "flop" if match.group(6) == "ff" else "latch"
                cell.state = match.group(7)
                cell.state_bar = match.group(8)
            elif match.group(9):
                cell.kind = "clock_gate"
    for name, cell in cells.items():
        if name.startswith("TIEHI"):
            cell.outputs = {pin: "1" for pin in cell.outputs}
        elif name.startswith("TIELO"):
            cell.outputs = {pin: "0" for pin in cell.outputs}
    return cells


def kit_libraries(flow_home, corner="SS"):
    base = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{base}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*"))
            if not found:
                raise LogicError(f"no {group} {vt} library at {corner} in {base}")
            paths.append(found[0])
    return paths


# Verilog netlists

class Netlist:
    """A flat gate-level module: ports, instances with their pin connections, and assigns."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}     # name: (cell, {pin: [bit nets]})
        self.assigns = []       # (left bit, right bit)
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]
        ranges = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1] if len(words) > 1 else ""
                bus = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
                names = bus.group(3) if bus else rest
                for name in self.split_names(names):
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        ranges[name] = (high, low)
                        bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)] if high >= low else \
                               [f"{name}[{index}]" for index in range(high, low + 1)]
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                continue
            if keyword == "assign":
                left, right = words[1].split("=", 1)
                left_bits = self.expand(left.strip(), ranges)
                right_bits = self.expand(right.strip(), ranges)
                if len(left_bits) != len(right_bits):
                    raise LogicError(f"{self.path}: assign of unequal widths: {statement[:80]}")
                self.assigns.extend(zip(left_bits, right_bits))
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise LogicError(f"{self.path}: unread statement: {statement[:80]}")
            cell, name, connections = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pin, expression = pin_match.group(1), pin_match.group(2).strip()
                pins[pin] = self.expand(expression, ranges) if expression else []
            self.instances[name] = (cell, pins)

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;|\\", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    @staticmethod
    def split_names(text):
        return [name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()
                for name in re.findall(r"\\\S+|[^,\s]+", text) if name.strip() and name.strip() != ","]

    def expand(self, expression, ranges):
        """Bit nets of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            bits = []
            for part in self.split_concatenation(inner):
                bits.extend(self.expand(part, ranges))
            return bits
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F_xz]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            value = int(digits, 2 if constant.group(2) == "b" else 16)
            return ["1'b1" if value >> index & 1 else "1'b0" for index in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            name = expression[1:].strip()
            select = None
        else:
            match = re.match(r"([\w$.]+)\s*(\[\s*\d+\s*(:\s*\d+\s*)?\])?$", expression)
            if not match:
                raise LogicError(f"{self.path}: unread expression: {expression[:80]}")
            name, select = match.group(1), match.group(2)
        if select:
            numbers = [int(value) for value in re.findall(r"\d+", select)]
            if len(numbers) == 1:
                return [f"{name}[{numbers[0]}]"]
            high, low = numbers
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_concatenation(text):
        parts, depth, current = [], 0, []
        for char in text:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(char)
        if "".join(current).strip():
            parts.append("".join(current))
        return parts


# And-inverter graph

class Graph:
    """Literals are 2 * node + complement; node 0 is constant 0, so literal 1 is constant 1."""

    def __init__(self):
        self.fanins = [None]        # None for an input, (a, b) for an and node
        self.names = {0: "0"}       # node: input name
        self.inputs = {}            # name: literal
        self.table = {}
        self.constants = {}         # input name: 0 or 1

    def input(self, name):
        if name not in self.inputs:
            self.fanins.append(None)
            node = len(self.fanins) - 1
            self.names[node] = name
            self.inputs[name] = 2 * node
        return self.inputs[name]

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == (b ^ 1):
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            self.fanins.append(key)
            node = len(self.fanins) - 1
            self.table[key] = node
        return 2 * node

    def disjoin(self, a, b):
        return self.conjoin(a ^ 1, b ^ 1) ^ 1

    def exclusive(self, a, b):
        return self.disjoin(self.conjoin(a, b ^ 1), self.conjoin(a ^ 1, b))

    def select(self, condition, when_true, when_false):
        return self.disjoin(self.conjoin(condition, when_true), self.conjoin(condition ^ 1, when_false))

    # Boolean expressions of Liberty: ! and ' negate, * & and juxtaposition conjoin, + | disjoin, ^ exclusive or
    def expression(self, text, pins):
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def primary():
            token = take()
            if token == "!":
                return primary() ^ 1
            if token == "(":
                value = disjunction()
                if take() != ")":
                    raise LogicError(f"unbalanced function: {text}")
            elif token == "0":
                value = 0
            elif token == "1":
                value = 1
            else:
                if token not in pins:
                    raise LogicError(f"function {text} names {token}, which is not connected")
                value = pins[token]
            while peek() == "'":
                take()
                value ^= 1
            return value

        def exclusive_term():
            value = primary()
            while peek() == "^":
                take()
                value = self.exclusive(value, primary())
            return value

        def conjunction():
            value = exclusive_term()
            while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
                if peek() in ("*", "&"):
                    take()
                value = self.conjoin(value, exclusive_term())
            return value

        def disjunction():
            value = conjunction()
            while peek() in ("+", "|"):
                take()
                value = self.disjoin(value, conjunction())
            return value

        result = disjunction()
        if position[0] != len(tokens):
            raise LogicError(f"unread function: {text}")
        return result

    def cone(self, literals):
        """And nodes in the fan-in of the literals, in topological order."""
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or self.fanins[node] is None:
                continue
            seen.add(node)
            a, b = self.fanins[node]
            stack.append(a >> 1)
            stack.append(b >> 1)
        return sorted(seen)

    def simulate(self, width=256, seed=1):
        """Random values of every node, as integers of width bits."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] * len(self.fanins)
        for node, fanin in enumerate(self.fanins):
            if fanin is None:
                name = self.names.get(node)
                values[node] = 0 if node == 0 else generator.getrandbits(width)
                if name in self.constants:
                    values[node] = mask if self.constants[name] else 0
            else:
                a, b = fanin
                value_a = values[a >> 1] ^ (mask if a & 1 else 0)
                value_b = values[b >> 1] ^ (mask if b & 1 else 0)
                values[node] = value_a & value_b
        self.mask = mask
        return values

    def value(self, values, literal):
        """A literal's simulated value; nodes made after the simulation are evaluated on demand."""
        if literal >> 1 >= len(values):
            for node in range(len(values), len(self.fanins)):
                fanin = self.fanins[node]
                if fanin is None:
                    raise LogicError(f"input {self.names.get(node)} was made after the simulation")
                a, b = fanin
                values.append((values[a >> 1] ^ (self.mask if a & 1 else 0)) & (values[b >> 1] ^ (self.mask if b & 1 else 0)))
        return values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def inputs_of(self, literals):
        """Input nodes in the cone of the literals."""
        found = set()
        for node in self.cone(literals):
            for literal in self.fanins[node]:
                if literal >> 1 and self.fanins[literal >> 1] is None:
                    found.add(literal >> 1)
        for literal in literals:
            if literal >> 1 and self.fanins[literal >> 1] is None:
                found.add(literal >> 1)
        return found

    def evaluate(self, literals, assignment, width):
        """Values of the literals as integers of width bits; inputs not assigned are 0."""
        mask = (1 << width) - 1
        values = {0: 0}
        for node, value in assignment.items():
            values[node] = value & mask
        for node in self.cone(literals):
            a, b = self.fanins[node]
            value_a = values.get(a >> 1, 0) ^ (mask if a & 1 else 0)
            value_b = values.get(b >> 1, 0) ^ (mask if b & 1 else 0)
            values[node] = value_a & value_b
        return [values.get(literal >> 1, 0) ^ (mask if literal & 1 else 0) for literal in literals]

    def copy(self, literal, substitute):
        """The literal's function with some input nodes replaced by other literals."""
        memo = {}
        for node in self.cone([literal]):
            a, b = self.fanins[node]
            memo[node] = self.conjoin(self.mapped(a, memo, substitute), self.mapped(b, memo, substitute))
        return self.mapped(literal, memo, substitute)

    @staticmethod
    def mapped(literal, memo, substitute):
        node = literal >> 1
        if node in memo:
            return memo[node] ^ (literal & 1)
        if node in substitute:
            return substitute[node] ^ (literal & 1)
        return literal

    def satisfy(self, literal, solver=None, timeout=120):
        """Input values that make the literal 1, or None when none do."""
        if literal == 0:
            return None
        if literal == 1:
            return {}
        nodes = self.cone([literal])
        inputs = sorted(self.inputs_of([literal]))
        index = {}
        for node in inputs + nodes:
            index[node] = len(index) + 1
        clauses = []
        for name, value in self.constants.items():
            constant = self.inputs.get(name)
            if constant is not None and constant >> 1 in index:
                clauses.append([index[constant >> 1] if value else -index[constant >> 1]])

        def variable(item):
            number = index[item >> 1]
            return -number if item & 1 else number

        true = len(index) + 1
        clauses.append([true])
        for node in nodes:
            x = index[node]
            left, right = ((variable(item) if item >> 1 else (true if item == 1 else -true)) for item in self.fanins[node])
            clauses.extend([[-x, left], [-x, right], [x, -left, -right]])
        clauses.append([variable(literal)])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {true} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run((solver or SOLVER) + [path], capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise LogicError(f"SAT solver ran out of its {timeout} s on a cone of {len(nodes)} nodes")
        finally:
            os.unlink(path)
        if "UNSATISFIABLE" in result.stdout:
            return None
        if "SATISFIABLE" not in result.stdout:
            raise LogicError(f"SAT solver gave no verdict: {result.stdout[:200]} {result.stderr[:200]}")
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(word) for word in line.split()[1:])
        return {node: 1 if index[node] in values else 0 for node in inputs}

    def equal(self, a, b, solver, timeout=120):
        """True when the literals are equal for all inputs, False with a counterexample, by SAT."""
        if a == b:
            return True
        if a == b ^ 1:
            return False
        nodes = self.cone([a, b])
        inputs = set()
        for node in nodes:
            for literal in self.fanins[node]:
                if self.fanins[literal >> 1] is None:
                    inputs.add(literal >> 1)
        for literal in (a, b):
            if self.fanins[literal >> 1] is None:
                inputs.add(literal >> 1)
        index = {}
        for node in sorted(inputs) + nodes:
            index[node] = len(index) + 1

        def variable(literal):
            if literal >> 1 == 0:
                return None
            number = index[literal >> 1]
            return -number if literal & 1 else number

        clauses = []
        for name, value in self.constants.items():
            literal = self.inputs.get(name)
            if literal is not None and literal >> 1 in index:
                clauses.append([index[literal >> 1] if value else -index[literal >> 1]])
        constant_true = len(index) + 1
        clauses.append([constant_true])

        def resolved(literal):
            number = variable(literal)
            if number is None:
                return -constant_true if literal == 0 else constant_true
            return number

        for node in nodes:
            x = index[node]
            left, right = (resolved(literal) for literal in self.fanins[node])
            clauses.append([-x, left])
            clauses.append([-x, right])
            clauses.append([x, -left, -right])
        first, second = resolved(a), resolved(b)
        clauses.append([first, second])
        clauses.append([-first, -second])
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {constant_true} {len(clauses)}\n")
            for clause in clauses:
                handle.write(" ".join(map(str, clause)) + " 0\n")
            path = handle.name
        try:
            result = subprocess.run(solver + [path], capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise LogicError(f"SAT solver ran out of its {timeout} s on a pair of {len(nodes)} nodes")
        finally:
            os.unlink(path)
        words = result.stdout.split()
        if "unsat" in words or "UNSAT" in words or "UNSATISFIABLE" in result.stdout:
            return True
        if "sat" in words or "SAT" in words or "SATISFIABLE" in result.stdout:
            return False
        raise LogicError(f"SAT solver gave no verdict: {result.stdout[:200]} {result.stderr[:200]}")


SOLVER = ["z3", "-dimacs"]


# Netlists in the graph

class Model:
    """One netlist's nets as literals. Flops, latches, clock-gate outputs, SRAM outputs and
    input ports are graph inputs named so that both netlists share them."""

    def __init__(self, graph, netlist, cells, constants, overrides=None, register_names=None):
        self.overrides = dict(overrides or {})
        # A register may stand for another netlist's register of another name (a spare flop that
        # takes a new register, say), so that both share one state
        self.register_names = dict(register_names or {})
        self.graph = graph
        self.netlist = netlist
        self.cells = cells
        self.literal = {}         # net: literal
        self.driver = {}          # net: (instance, pin)
        self.loads = {}           # net: [(instance, pin)]
        self.points = {}          # compare point: literal
        self.point_pins = {}      # compare point: (instance, pin)
        self.registers = {}       # register name: cell
        for name, value in constants.items():
            graph.constants[f"port:{name}"] = value
        self.build()

    def input_literal(self, name):
        return self.graph.input(name)

    def build(self):
        graph, netlist = self.graph, self.netlist
        self.literal["1'b0"] = 0
        self.literal["1'b1"] = 1
        for port in netlist.inputs:
            self.literal[port] = graph.input(f"port:{port}")
            if port in graph.constants:
                pass
        for port in netlist.inputs:
            key = f"port:{port}"
            if key in graph.constants:
                self.literal[port] = 1 if graph.constants[key] else 0
        pending = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            for pin, bits in pins.items():
                direction = None
                if cell is not None:
                    direction = "out" if pin in cell.outputs else "in" if pin in cell.inputs else None
                if direction is None:
                    direction = "out" if cell is None and pin.endswith(("_out", "out")) else "in"
                for position, net in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "out":
                        if net in self.driver:
                            raise LogicError(f"{netlist.path}: {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
            if cell is None:
                # SRAM macros and cells with no model: outputs are inputs of the graph
                for pin, bits in pins.items():
                    if pin.endswith("out"):
                        for position, net in enumerate(bits):
                            bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                            self.literal[net] = graph.input(f"macro:{name}/{bit_pin}")
                continue
            if cell.kind in ("flop", "latch"):
                self.registers[name] = cell
                state = graph.input(f"state:{self.register_names.get(name, name)}")
                for pin, function in cell.outputs.items():
                    for net in pins.get(pin, []):
                        self.literal[net] = self.state_output(function, cell, state)
            elif cell.kind == "clock_gate":
                for pin in cell.outputs:
                    for net in pins.get(pin, []):
                        self.literal[net] = graph.input(f"gated:{name}")
            else:
                pending[name] = (cell, pins)
        for left, right in netlist.assigns:
            self.driver.setdefault(left, ("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        # A net given another function drives every load with it
        self.literal.update(self.overrides)
        # Combinational cells, each once its inputs are known
        self.pending = pending
        for name in list(pending):
            self.evaluate(name)
        for left, right in netlist.assigns:
            self.literal[left] = self.net(right)
        # Compare points
        for name, (cell_name, pins) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                for pin, bits in pins.items():
                    if not pin.endswith("out") and "clk" not in pin:
                        for position, net in enumerate(bits):
                            bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                            self.add_point(f"macro:{name}/{bit_pin}", net, name, bit_pin)
            elif cell.kind in ("flop", "latch"):
                connected = {pin: self.net(bits[0]) for pin, bits in pins.items() if bits and pin in cell.inputs}
                self.points[f"state:{self.register_names.get(name, name)}"] = graph.expression(cell.next_state, connected)
                data_pin = "D" if "D" in pins else None
                self.point_pins[f"state:{self.register_names.get(name, name)}"] = (name, data_pin)
            elif cell.kind == "clock_gate":
                for pin in ("ENA", "SE"):
                    if pins.get(pin):
                        self.add_point(f"gate:{name}/{pin}", pins[pin][0], name, pin)
        for port in netlist.outputs:
            self.add_point(f"port:{port}", port, None, port)

    def add_point(self, key, net, instance, pin):
        self.points[key] = self.net(net)
        self.point_pins[key] = (instance, pin)

    def state_output(self, function, cell, state):
        if function is None:
            raise LogicError(f"{cell.name}: output without a function")
        table = {cell.state: state, getattr(cell, "state_bar", None): state ^ 1}
        return self.graph.expression(function, {key: value for key, value in table.items() if key})

    def net(self, net):
        if net in self.literal:
            return self.literal[net]
        driver = self.driver.get(net)
        if driver is None:
            # An undriven net reads 0, as in the sign-off's proofs
            self.literal[net] = 0
            return 0
        instance, pin = driver
        if instance == "assign":
            self.literal[net] = self.net(pin)
            return self.literal[net]
        if instance in self.pending:
            self.evaluate(instance)
            return self.literal[net]
        raise LogicError(f"{self.netlist.path}: {net} has no value (driver {instance}/{pin})")

    def evaluate(self, name):
        """Literals of a cell's outputs, after those of every cell that it waits on."""
        on_path = set()
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current not in self.pending:
                continue
            cell, pins = self.pending[current]
            if not expanded:
                if current in on_path:
                    raise LogicError(f"{self.netlist.path}: combinational loop through {current}")
                on_path.add(current)
                stack.append((current, True))
                for pin in cell.inputs:
                    for net in pins.get(pin, []):
                        if net in self.literal:
                            continue
                        driver = self.driver.get(net)
                        while driver and driver[0] == "assign" and driver[1] not in self.literal:
                            driver = self.driver.get(driver[1])
                        if driver and driver[0] in self.pending:
                            if driver[0] in on_path:
                                raise LogicError(f"{self.netlist.path}: combinational loop through {driver[0]}")
                            stack.append((driver[0], False))
                continue
            on_path.discard(current)
            connected = {pin: self.net(bits[0]) for pin, bits in pins.items() if bits and pin in cell.inputs}
            for pin in cell.inputs:
                connected.setdefault(pin, 0)
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    if function is None:
                        raise LogicError(f"{cell.name}: output {pin} without a function")
                    if net not in self.overrides:
                        self.literal[net] = self.graph.expression(function, connected)
            del self.pending[current]


# AIGER files, for the SAT sweeper of the open synthesis tools

def write_aiger(graph, outputs, path):
    """Binary AIGER of the cone of the output literals, inputs first. Returns the input names in order."""
    nodes = graph.cone(outputs)
    inputs = set()
    for node in nodes:
        for literal in graph.fanins[node]:
            if literal >> 1 and graph.fanins[literal >> 1] is None:
                inputs.add(literal >> 1)
    for literal in outputs:
        if literal >> 1 and graph.fanins[literal >> 1] is None:
            inputs.add(literal >> 1)
    inputs = sorted(inputs)
    number = {0: 0}
    for node in inputs:
        number[node] = len(number)
    for node in nodes:
        number[node] = len(number)

    def renumber(literal):
        return 2 * number[literal >> 1] + (literal & 1)

    def encode(value):
        data = bytearray()
        while value & ~0x7F:
            data.append((value & 0x7F) | 0x80)
            value >>= 7
        data.append(value)
        return bytes(data)

    with open(path, "wb") as handle:
        handle.write(f"aig {len(number) - 1} {len(inputs)} 0 {len(outputs)} {len(nodes)}\n".encode())
        for literal in outputs:
            handle.write(f"{renumber(literal)}\n".encode())
        for node in nodes:
            left = 2 * number[node]
            a, b = (renumber(literal) for literal in graph.fanins[node])
            if a < b:
                a, b = b, a
            handle.write(encode(left - a) + encode(a - b))
    return [graph.names[node] for node in inputs]


def read_aiger(path):
    """A binary AIGER file as a graph with inputs in0, in1, ..., and its output literals."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise LogicError(f"{path} is not a binary AIGER file")
        _, inputs, latches, outputs, ands = (int(word) for word in header[1:6])
        if latches:
            raise LogicError(f"{path} has latches")
        raw_outputs = [int(handle.readline()) for _ in range(outputs)]
        data = handle.read()
    graph = Graph()
    literal = [0]
    for index in range(inputs):
        literal.append(graph.input(f"in{index}"))
    position = 0

    def decode():
        nonlocal position
        value, shift = 0, 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if not byte & 0x80:
                return value
            shift += 7

    def mapped(number):
        return literal[number >> 1] ^ (number & 1)

    for index in range(ands):
        left = 2 * (inputs + index + 1)
        a = left - decode()
        b = a - decode()
        literal.append(graph.conjoin(mapped(a), mapped(b)))
    return graph, [mapped(number) for number in raw_outputs]


def sweep_miter(graph, pairs, folder, sweeper="yosys-abc", timeout=1800):
    """Settles pairs of literals by SAT sweeping a miter of all of them at once, then one SAT
    call for each output that the sweep left. Returns True (equal) or False (differ) per pair."""
    os.makedirs(folder, exist_ok=True)
    outputs = [graph.exclusive(a, b) for a, b in pairs]
    miter = os.path.join(folder, "miter.aig")
    swept = os.path.join(folder, "swept.aig")
    write_aiger(graph, outputs, miter)
    script = f"&r {miter}; &fraig -C 100000; &w {swept}"
    try:
        result = subprocess.run([sweeper, "-c", script], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise LogicError(f"the SAT sweep ran out of its {timeout} s")
    with open(os.path.join(folder, "sweep.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(swept):
        raise LogicError(f"the SAT sweep failed, see {folder}/sweep.log")
    _, literals = read_aiger(swept)
    if len(literals) != len(pairs):
        raise LogicError(f"the SAT sweep returned {len(literals)} outputs for {len(pairs)} pairs")
    # Each output that the sweep left is taken alone, rewritten and swept again, then settled by
    # SAT. Where the two netlists build a piece of unchanged logic in different shapes, its cone
    # can be too large for the solver until it is rewritten.
    verdicts = []
    for position, literal in enumerate(literals):
        if literal == 0:
            verdicts.append(True)
            continue
        cone = os.path.join(folder, f"cone_{position}.aig")
        script = f"&r {swept}; &cone -O {position}; &st; &syn2; &syn2; &fraig -C 100000; &w {cone}"
        try:
            result = subprocess.run([sweeper, "-c", script], capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise LogicError(f"the sweep of output {position} ran out of its {timeout} s")
        if result.returncode != 0 or not os.path.exists(cone):
            raise LogicError(f"the sweep of output {position} failed: {(result.stdout + result.stderr)[-200:]}")
        single, outputs = read_aiger(cone)
        if len(outputs) != 1:
            raise LogicError(f"the sweep of output {position} returned {len(outputs)} outputs")
        verdicts.append(True if outputs[0] == 0 else single.equal(outputs[0], 0, SOLVER, timeout=300))
    return verdicts

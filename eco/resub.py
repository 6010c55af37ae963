"""A new function written over a few existing nets, by simulation and SAT.

The nets are chosen greedily: each one splits the simulation patterns that the chosen nets
cannot yet tell apart while the function differs between them. SAT then shows that no two
input assignments agree on the chosen nets and differ in the function, or gives two that do,
which join the patterns. The function over the chosen nets is learnt as a cover of cubes,
expanded against the patterns where it is 0, and proved in the same way.
"""

import random

import numpy

from logic import LogicError


def support_masks(graph, wanted, extra=()):
    """For every node, a bit mask over the wanted input nodes. Bit 1 stands for any extra input
    and bit 0 for any other input."""
    bit = {node: 1 << (position + 2) for position, node in enumerate(sorted(wanted))}
    for node in extra:
        bit.setdefault(node, 2)
    masks = [0] * len(graph.fanins)
    for node, fanin in enumerate(graph.fanins):
        if node == 0:
            continue
        if fanin is None:
            masks[node] = bit.get(node, 1)
        else:
            masks[node] = masks[fanin[0] >> 1] | masks[fanin[1] >> 1]
    return masks, bit


def popcount(value):
    return bin(value).count("1")


class Resubstitution:
    def __init__(self, graph, target, candidates, care=1, patterns=2048, seed=11, label="target"):
        """candidates: literals that may serve as nets of the new function, best first. The
        function need only agree with the target where care is 1."""
        self.graph = graph
        self.target = target
        self.care = care
        self.candidates = list(dict.fromkeys(literal for literal in candidates if literal not in (0, 1)))
        self.label = label
        self.inputs = sorted(graph.inputs_of([target, care] + self.candidates))
        generator = random.Random(seed)
        self.generator = generator
        self.width = patterns
        self.assignment = {node: generator.getrandbits(patterns) for node in self.inputs}
        for name, value in graph.constants.items():
            constant = graph.inputs.get(name)
            if constant is not None:
                self.assignment[constant >> 1] = -1 if value else 0
        self.simulate()
        self.neighbourhoods(generator)
        distinct = {}
        for literal in self.candidates:
            value = self.values[literal]
            if value in (0, self.mask) or value in distinct or value ^ self.mask in distinct:
                continue
            distinct[value] = literal
        self.candidates = list(distinct.values())
        self.simulate()

    def neighbourhoods(self, generator, models=8, size=64):
        """Patterns around assignments where the target is 1 and where it is 0 within the care
        set, since uniform patterns seldom reach a condition such as one register address."""
        target_inputs = sorted(self.graph.inputs_of([self.target, self.care]))
        if not target_inputs:
            return
        for index in range(models):
            wanted = self.graph.conjoin(self.target ^ (index & 1), self.care)
            condition = wanted
            for node in generator.sample(target_inputs, min(4, len(target_inputs))):
                condition = self.graph.conjoin(condition, 2 * node + generator.getrandbits(1))
            model = self.graph.satisfy(condition) or self.graph.satisfy(wanted)
            if model is not None:
                self.around(model, generator, size, simulate=False)
        self.simulate()

    def around(self, model, generator, size=64, simulate=True):
        """The model and patterns that differ from it in about one input of sixteen."""
        start = self.width
        self.width += size
        for node in self.inputs:
            column = 0
            for position in range(size):
                value = model.get(node, 0) ^ (position > 0 and generator.random() < 1 / 16)
                column |= value << position
            self.assignment[node] = self.assignment.get(node, 0) | (column << start)
        if simulate:
            self.simulate()

    def simulate(self):
        values = self.graph.evaluate([self.target, self.care] + self.candidates, self.assignment, self.width)
        self.mask = (1 << self.width) - 1
        self.target_value = values[0]
        self.care_value = values[1]
        self.values = dict(zip(self.candidates, values[2:]))

    def add_pattern(self, model):
        position = self.width
        self.width += 1
        for node in self.inputs:
            if model.get(node, 0):
                self.assignment[node] = self.assignment.get(node, 0) | (1 << position)
        self.simulate()

    def add_path(self, first, second):
        """Patterns from the first assignment to the second, one input switched at a time, so that
        the input behind each change of the target shows."""
        differing = [node for node in self.inputs if first.get(node, 0) != second.get(node, 0)]
        start = self.width
        count = len(differing) + 1
        self.width += count
        ones = ((1 << count) - 1) << start
        for node in self.inputs:
            value = first.get(node, 0)
            if value:
                self.assignment[node] = self.assignment.get(node, 0) | ones
        for position, node in enumerate(differing):
            switched = ((1 << count) - 1) ^ ((1 << (position + 1)) - 1)
            if second.get(node, 0):
                self.assignment[node] = self.assignment.get(node, 0) | (switched << start)
            else:
                self.assignment[node] = self.assignment.get(node, 0) & ~(switched << start)
        self.simulate()

    def matrix(self, literals):
        size = (self.width + 7) // 8
        rows = [numpy.frombuffer(self.values[literal].to_bytes(size, "little"), dtype=numpy.uint8) for literal in literals]
        bits = numpy.unpackbits(numpy.array(rows), axis=1, bitorder="little")[:, :self.width]
        return bits.astype(numpy.int64)

    def choose(self, limit, rounds=16):
        """Nets over which the target is a function, or None beyond limit. Each step takes the
        candidate that leaves the fewest pairs of patterns with the same values on the chosen
        nets and different values of the target."""
        chosen = []
        for _ in range(rounds):
            size = (self.width + 7) // 8
            columns = numpy.unpackbits(numpy.frombuffer(self.care_value.to_bytes(size, "little"), dtype=numpy.uint8),
                                       bitorder="little")[:self.width].astype(bool)
            target = numpy.unpackbits(numpy.frombuffer(self.target_value.to_bytes(size, "little"), dtype=numpy.uint8),
                                      bitorder="little")[:self.width].astype(numpy.int64)[columns]
            candidates = [literal for literal in self.candidates if literal not in chosen]
            values = self.matrix(candidates)[:, columns] if candidates else numpy.zeros((0, int(columns.sum())), dtype=numpy.int64)
            labels = numpy.zeros(int(columns.sum()), dtype=numpy.int64)
            for literal in chosen:
                labels = labels * 2 + self.matrix([literal])[0][columns]
                labels = numpy.unique(labels, return_inverse=True)[1]
            while True:
                current = self.impurity(labels[None, :], target)[0]
                if current == 0:
                    break
                if not len(candidates):
                    return None
                scores = numpy.concatenate([self.impurity(labels[None, :] * 2 + values[start:start + 256], target)
                                            for start in range(0, len(candidates), 256)])
                best = int(numpy.argmin(scores))
                if scores[best] >= current:
                    return None
                chosen.append(candidates[best])
                if len(chosen) > limit:
                    return None
                labels = numpy.unique(labels * 2 + values[best], return_inverse=True)[1]
                values = numpy.delete(values, best, axis=0)
                del candidates[best]
            pair = self.separating_pair(chosen)
            if pair is None:
                return chosen
            self.add_path(*pair)
        return None

    @staticmethod
    def impurity(keys, target):
        """Pairs with equal keys and a different target, for each row of keys."""
        rows, width = keys.shape
        span = int(keys.max()) + 1 if keys.size else 1
        flat = (numpy.arange(rows, dtype=numpy.int64)[:, None] * span + keys).ravel()
        ones = numpy.bincount(flat, weights=numpy.tile(target, rows), minlength=rows * span)
        total = numpy.bincount(flat, minlength=rows * span)
        return (ones * (total - ones)).reshape(rows, span).sum(axis=1)

    def or_cover(self, limit, rounds=40):
        """Nets whose OR is the target where care holds, each one alone implying it there: the
        strobes of several holding registers for one record due, say. Either polarity of a net
        serves. Returns the literals and their cubes, or None."""
        graph = self.graph
        for _ in range(rounds):
            care, target = self.care_value, self.target_value
            wanted = care & target
            implicants = []
            for literal in self.candidates:
                for item, value in ((literal, self.values[literal]), (literal ^ 1, self.values[literal] ^ self.mask)):
                    if value & wanted and not value & care & ~target & self.mask:
                        implicants.append((item, value & wanted))
            chosen, left = [], wanted
            while left:
                item, value = max(implicants, key=lambda pair: popcount(pair[1] & left), default=(None, 0))
                if item is None or not value & left or len(chosen) >= limit:
                    return None
                chosen.append(item)
                left &= ~value
            function = 0
            for item in chosen:
                function = graph.disjoin(function, item)
            model = graph.satisfy(graph.conjoin(graph.exclusive(function, self.target), self.care))
            if model is None:
                return chosen, [tuple(1 if position == index else None for position in range(len(chosen)))
                                for index in range(len(chosen))]
            self.around({node: model.get(node, 0) for node in self.inputs}, self.generator)
        return None

    def fresh_copy(self, literals, tag):
        inputs = self.graph.inputs_of(literals)
        fresh = {node: self.graph.input(f"copy:{tag}:{node}") for node in inputs}
        for name, value in self.graph.constants.items():
            constant = self.graph.inputs.get(name)
            if constant is not None and constant >> 1 in fresh:
                fresh[constant >> 1] = 1 if value else 0
        return [self.graph.copy(literal, fresh) for literal in literals], fresh

    def separating_pair(self, chosen):
        """Two assignments equal on the chosen nets with the target different, or None."""
        graph = self.graph
        copies, fresh = self.fresh_copy([self.target, self.care] + chosen, f"{self.label}:{self.width}")
        condition = graph.conjoin(graph.exclusive(self.target, copies[0]), graph.conjoin(self.care, copies[1]))
        for literal, copy in zip(chosen, copies[2:]):
            condition = graph.conjoin(condition, graph.exclusive(literal, copy) ^ 1)
        model = graph.satisfy(condition)
        if model is None:
            return None
        first = {node: model.get(node, 0) for node in self.inputs}
        second = {node: model.get(fresh[node] >> 1, 0) if fresh.get(node, 0) > 1 else model.get(node, 0)
                  for node in self.inputs}
        return first, second

    def learn(self, chosen):
        """Cubes over the chosen nets (tuples of 1, 0 or None) whose union is the target."""
        while True:
            rows = {}
            for position in range(self.width):
                if not self.care_value >> position & 1:
                    continue
                row = tuple(self.values[literal] >> position & 1 for literal in chosen)
                rows.setdefault(row, set()).add(self.target_value >> position & 1)
            if any(len(outcomes) > 1 for outcomes in rows.values()):
                raise LogicError(f"{self.label}: the chosen nets do not decide the target")
            on = sorted(row for row, outcomes in rows.items() if 1 in outcomes)
            off = [row for row, outcomes in rows.items() if 0 in outcomes]
            cubes = []
            for row in on:
                if any(all(value is None or value == bit for value, bit in zip(cube, row)) for cube in cubes):
                    continue
                cube = list(row)
                for position in range(len(cube)):
                    trial = cube[:position] + [None] + cube[position + 1:]
                    if not any(all(value is None or value == bit for value, bit in zip(trial, other)) for other in off):
                        cube = trial
                cubes.append(tuple(cube))
            function = self.build(cubes, chosen)
            model = self.graph.satisfy(self.graph.conjoin(self.graph.exclusive(function, self.target), self.care))
            if model is None:
                return cubes
            self.add_pattern({node: model.get(node, 0) for node in self.inputs})

    def build(self, cubes, chosen):
        return self.build_function(self.graph, cubes, chosen)

    @staticmethod
    def build_function(graph, cubes, chosen):
        result = 0
        for cube in cubes:
            term = 1
            for value, literal in zip(cube, chosen):
                if value is not None:
                    term = graph.conjoin(term, literal if value else literal ^ 1)
            result = graph.disjoin(result, term)
        return result

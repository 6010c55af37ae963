#!/usr/bin/env python3
"""Layers that differ between the start and final DEF of a metal-only ECO."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SHOWN = 5
BASE = "cells"


class ReadError(Exception):
    pass


def read_lef_layers(paths):
    """Routing and cut layers in their order, and the layers of each fixed via."""
    layers, vias = [], {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
            if kind and kind[1] in ("ROUTING", "CUT") and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1", text, re.M | re.S):
            vias[name] = re.findall(r"^\s*LAYER (\S+) ;", body, re.M)
    if not layers:
        raise ReadError(f"no routing or cut layer in {' '.join(paths)}")
    return layers, vias


def statements(text, section, path):
    """The statements of one DEF section, each as a list of words."""
    found = re.search(rf"^{section} (\d+) ;$(.*?)^END {section}$", text, re.M | re.S)
    if not found:
        if re.search(rf"^{section} \d+ ;$", text, re.M):
            raise ReadError(f"{path}: {section} has no END")
        return []
    items = [item.split() for item in re.split(r";\s*$", found[2], flags=re.M) if item.strip()]
    if len(items) != int(found[1]):
        raise ReadError(f"{path}: {section} holds {len(items)} items, not {found[1]}")
    return items


class Def:
    def __init__(self, path, lef_vias):
        self.path = path
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        if not re.search(r"^DESIGN \S+ ;$", text, re.M) or not re.search(r"^END DESIGN", text, re.M):
            raise ReadError(f"{path}: no DESIGN ... END DESIGN")
        self.vias = dict(lef_vias)
        for words in statements(text, "VIAS", path):
            line = " ".join(words)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            self.vias[words[1]] = list(layers.groups()) if layers else list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", line)))
        self.nets = {words[1]: words for words in statements(text, "NETS", path)}
        self.special = {words[1]: words for words in statements(text, "SPECIALNETS", path)}
        self.pins = {words[1]: words for words in statements(text, "PINS", path)}
        self.fills = statements(text, "FILLS", path)
        self.cells = {words[1]: self.place(words) for words in statements(text, "COMPONENTS", path)}
        if not self.cells:
            raise ReadError(f"{path}: no COMPONENTS")
        # layer: net: Counter of shapes, for the statements that read() was given
        self.shapes = defaultdict(lambda: defaultdict(Counter))

    def read(self, nets, special, pins, fills):
        for name in nets:
            if name in self.nets:
                self.net(self.nets[name], special=False)
        for name in special:
            if name in self.special:
                self.net(self.special[name], special=True)
        for name in pins:
            if name in self.pins:
                self.pin(self.pins[name])
        if fills:
            for words in self.fills:
                self.fill(words)

    def layer_words(self, layers):
        """Words that put wire on any of these layers: the layers and the vias that reach them."""
        return set(layers) | {name for name, reach in self.vias.items() if set(reach) & set(layers)}

    def fault(self, net, words, at):
        return ReadError(f"{self.path}: cannot read the wiring of {net} at '{' '.join(words[at:at + 8])}'")

    def add(self, layer, net, shape):
        self.shapes[layer][net][shape] += 1

    def net(self, words, special):
        name = words[1]
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else "default"
        at = 2
        while at < len(words) and words[at] != "+":
            at += 1
        while at < len(words):
            if words[at] == "+" and at + 1 < len(words):
                keyword = words[at + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    at = self.path_of(name, words, at + 2, special, rule)
                    continue
                if keyword == "SHIELD":
                    at = self.path_of(name, words, at + 3, special, rule)
                    continue
                if keyword == "RECT" and special:
                    self.add(words[at + 2], name, ("rect", *self.numbers(words, at + 3, 4, name)))
                if keyword == "POLYGON" and special:
                    end = words.index("+", at + 3) if "+" in words[at + 3:] else len(words)
                    self.add(words[at + 2], name, ("polygon", *words[at + 3:end]))
            elif words[at] == "NEW":
                at = self.path_of(name, words, at + 1, special, rule)
                continue
            at += 1

    def numbers(self, words, at, count, net):
        values = [word for word in words[at:at + count + 4] if word not in "()"][:count]
        try:
            return tuple(int(value) for value in values)
        except ValueError:
            raise self.fault(net, words, at)

    def path_of(self, net, words, at, special, rule):
        """One path of a net's wiring from words[at]; returns where the next part starts."""
        layer = words[at]
        at += 1
        width = rule
        if special and at < len(words) and words[at].isdigit():
            width = words[at]
            at += 1
        mask = ""
        last = None
        while at < len(words):
            word = words[at]
            if word == "NEW":
                return at
            if word == "+":
                option = words[at + 1] if at + 1 < len(words) else ""
                if option in ("SHAPE", "STYLE", "MASK"):
                    if option == "MASK":
                        mask = words[at + 2]
                    at += 3
                    continue
                return at
            if word == "(":
                end = words.index(")", at)
                values = words[at + 1:end]
                try:
                    point = tuple(last[index] if value == "*" else int(value) for index, value in enumerate(values[:2]))
                    extension = values[2] if len(values) > 2 else ""
                except (TypeError, ValueError):
                    raise self.fault(net, words, at)
                if last is not None:
                    self.add(layer, net, ("wire", width, mask, extension, *min(last, point), *max(last, point)))
                last = point
                at = end + 1
                continue
            if word in ("TAPER",):
                width = "default"
            elif word == "TAPERRULE":
                width = words[at + 1]
                at += 1
            elif word == "MASK":
                mask = words[at + 1]
                at += 1
            elif word == "VIRTUAL":
                end = words.index(")", at)
                last = tuple(int(value) for value in words[at + 2:end][:2])
                at = end
            elif word == "RECT":
                if last is None:
                    raise self.fault(net, words, at)
                box = self.numbers(words, at + 1, 4, net)
                self.add(layer, net, ("rect", mask, last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                at = words.index(")", at)
            elif word in self.vias:
                if last is None:
                    raise self.fault(net, words, at)
                orientation = words[at + 1] if at + 1 < len(words) and words[at + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW") else ""
                for via_layer in self.vias[word]:
                    self.add(via_layer, net, ("via", word, orientation, mask, *last))
                layer = self.vias[word][-1] if layer == self.vias[word][0] else self.vias[word][0]
                if orientation:
                    at += 1
            else:
                raise self.fault(net, words, at)
            at += 1
        return at

    def pin(self, words):
        for port in " ".join(words).split("+ PORT"):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", port)
            where = place.groups() if place else ("unplaced",)
            for layer, box in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* (\( \S+ \S+ \) \( \S+ \S+ \))", port):
                self.add(layer, words[1], ("pin", box, *where))

    def fill(self, words):
        text = " ".join(words)
        if words[1] == "LAYER":
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
                self.add(words[2], "fill", ("fill", *box))
        elif words[1] == "VIA" and words[2] in self.vias:
            for point in re.findall(r"\( (\S+) (\S+) \)", text):
                for layer in self.vias[words[2]]:
                    self.add(layer, "fill", ("fill via", words[2], *point))
        else:
            raise ReadError(f"{self.path}: cannot read the fill '{text[:60]}'")

    def place(self, words):
        text = " ".join(words)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", text)
        return (words[2], *place.groups()) if place else (words[2], "unplaced")


def layer_changes(start, final, layer):
    """Shapes gone and new on a layer, whatever net they belong to, and the nets that changed there."""
    was, now = Counter(), Counter()
    for shapes in start.shapes[layer].values():
        was.update(shapes)
    for shapes in final.shapes[layer].values():
        now.update(shapes)
    nets = {net for net in start.shapes[layer].keys() | final.shapes[layer].keys()
            if start.shapes[layer].get(net) != final.shapes[layer].get(net)}
    return sum((was - now).values()), sum((now - was).values()), nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--power-only", nargs="+", required=True, help="layers that carry only the power grid")
    parser.add_argument("--out", required=True, help="list of the changed layers")
    args = parser.parse_args()

    try:
        if Path(args.start).resolve() == Path(args.final).resolve():
            raise ReadError(f"the start and final DEF are one file, {args.start}")
        layers, lef_vias = read_lef_layers(args.lef)
        unknown = [layer for layer in args.power_only if layer not in layers]
        if unknown:
            raise ReadError(f"no layer {' '.join(unknown)} in the LEF, whose layers are {' '.join(layers)}")
        start, final = Def(args.start, lef_vias), Def(args.final, lef_vias)
    except ReadError as error:
        print(f"FAIL changed layers: cannot read: {error}")
        return 1

    # A statement that reads the same in both DEFs gives the same shapes, so only those that differ
    # are read into shapes
    def differing(was, now):
        return sorted(name for name in was.keys() | now.keys() if was.get(name) != now.get(name))

    parts = (differing(start.nets, final.nets), differing(start.special, final.special),
             differing(start.pins, final.pins), start.fills != final.fills)
    try:
        for side in (start, final):
            side.read(*parts)
    except ReadError as error:
        print(f"FAIL changed layers: cannot read: {error}")
        return 1

    problems = []
    power_words = start.layer_words(args.power_only)
    signal = sorted(name for name, words in start.nets.items() if power_words.intersection(words))
    if signal:
        problems.append(f"{' '.join(args.power_only)} are listed as power-only, but {len(signal)} signal nets "
                        f"have wire on them in the start, such as {signal[0]}")

    # Base layers: every cell with its master, place and orientation, fill cells too
    gone = Counter(start.cells.values()) - Counter(final.cells.values())
    new = Counter(final.cells.values()) - Counter(start.cells.values())
    moved = sorted(name for name in start.cells.keys() | final.cells.keys() if start.cells.get(name) != final.cells.get(name))
    rows = []
    if gone or new:
        rows.append((BASE, sum(gone.values()), sum(new.values()), len(moved)))
        problems.append(f"base layers changed: {sum(gone.values())} cell places gone and {sum(new.values())} new, "
                        f"such as {', '.join(moved[:SHOWN])}")

    # Metal and via layers
    changed = []
    rerouted = set()
    for layer in layers:
        removed, added, nets = layer_changes(start, final, layer)
        rerouted |= {net for net in nets if net in start.nets or net in final.nets}
        if removed or added:
            changed.append(layer)
            rows.append((layer, removed, added, len(nets)))
            if layer in args.power_only:
                problems.append(f"power-only layer {layer} changed: {removed} shapes gone, {added} new, on {', '.join(sorted(nets)[:SHOWN])}")

    with open(args.out, "w") as out:
        out.write(f"# Layers that differ between {args.start} and {args.final}\n")
        out.write("# layer\tshapes_gone\tshapes_new\tnets_or_cells\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")

    for layer, removed, added, count in rows:
        if layer == BASE:
            print(f"{layer}: {removed} places gone, {added} new, {count} cells")
        else:
            print(f"{layer}: {removed} shapes gone, {added} new, {count} nets")
    print(f"Unchanged: {' '.join(layer for layer in layers if layer not in changed)}")
    print(f"Signal nets with changed wiring: {len(rerouted)}")
    if problems:
        for problem in problems:
            print(f"Problem: {problem}")
        print(f"FAIL changed layers: {problems[0]}")
        return 1
    if not changed:
        print("FAIL changed layers: no layer differs, so the final DEF is not the ECO's")
        return 1
    print(f"PASS changed layers: {' '.join(changed)}; cells and the power-only layers {' '.join(args.power_only)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

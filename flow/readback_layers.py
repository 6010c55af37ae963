"""Read-back of a metal-only ECO's changed-layers list against the GDS of the release before it."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

SHOWN = 5


def layer_names(technology):
    """Name of each GDS layer and datatype in the platform's KLayout technology (M1, M1.PIN, V1, ...)."""
    with open(technology) as file:
        text = file.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([A-Za-z0-9]+(?:\.[A-Z]+)?) : (\d+)/(\d+)'", text)}


def read_list(path):
    """Layers of the changed-layers list, one a line after the '#' header lines."""
    layers = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not all(field.isdigit() for field in fields[1:]):
                raise SystemExit(f"{path} line {number} not understood: {line.strip()}")
            layers.append(fields[0])
    return layers


class Release:
    """The top cell of one GDS: its own shapes by layer, and its instances keyed by what they place."""

    def __init__(self, path, top_name, names):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name)
        if self.top is None:
            raise SystemExit(f"{path} has no cell {top_name}")
        self.names = names
        self.via_keys = {}
        self.instances = Counter()
        self.placed = {}
        for instance in self.top.each_inst():
            key = self.key(instance)
            self.instances[key] += 1
            self.placed.setdefault(key, []).append(instance)

    def layer(self, index):
        info = self.layout.get_info(index)
        return self.names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")

    def via_key(self, cell):
        """Vias by their shapes, since the router names its via cells per run."""
        if cell.cell_index() not in self.via_keys:
            shapes = []
            for index in self.layout.layer_indexes():
                for shape in cell.shapes(index).each():
                    shapes.append((self.layer(index), str(shape.dpolygon)))
            self.via_keys[cell.cell_index()] = ("via", tuple(sorted(shapes)))
        return self.via_keys[cell.cell_index()]

    def key(self, instance):
        cell = self.layout.cell(instance.cell_index)
        cell_key = self.via_key(cell) if cell.name.startswith("VIA_") else ("cell", cell.name)
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        return cell_key, str(instance.dcplx_trans), array

    def region(self, index_by_layer, layer, extra):
        """The top cell's own shapes on one layer, with the shapes of the given via instances."""
        region = db.Region()
        index = index_by_layer.get(layer)
        if index is None:
            return region
        region.insert(self.top.shapes(index))
        for instance in extra:
            region += db.Region(self.layout.cell(instance.cell_index).shapes(index)).transformed(instance.cplx_trans)
        return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS of the ECO's release")
    parser.add_argument("--start-gds", required=True, help="GDS of the release that the ECO started from")
    parser.add_argument("--layers", required=True, help="changed-layers list of the ECO")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--power-only", nargs="*", default=[], help="layers that carry only the power grid")
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    if not names:
        raise SystemExit(f"no layers in {arguments.technology}")
    listed = read_list(arguments.layers)
    start = Release(arguments.start_gds, arguments.top, names)
    final = Release(arguments.gds, arguments.top, names)

    # A cell instance that is not in both is a change of the base layers, a via one of its layers
    failures = []
    gone = start.instances - final.instances
    new = final.instances - start.instances
    moved = sorted({key[0][1] for key in list(gone) + list(new) if key[0][0] == "cell"})
    if moved:
        failures.append(f"cell instances differ, so base layers changed: {' '.join(moved[:SHOWN])}")
    vias_gone = [instance for key in gone if key[0][0] == "via" for instance in start.placed[key][-gone[key]:]]
    vias_new = [instance for key in new if key[0][0] == "via" for instance in final.placed[key][-new[key]:]]

    # Layers by name in each layout, then the shapes that are not common to both compared
    start_index = {start.layer(index): index for index in start.layout.layer_indexes()}
    final_index = {final.layer(index): index for index in final.layout.layer_indexes()}
    differing = []
    for layer in sorted(set(start_index) | set(final_index)):
        before = start.region(start_index, layer, vias_gone)
        after = final.region(final_index, layer, vias_new)
        if not (before ^ after).is_empty():
            differing.append(layer)
    masks = []
    for layer in differing:
        mask = layer.split(".")[0]
        if mask not in masks:
            masks.append(mask)

    unlisted = [mask for mask in masks if mask not in listed]
    unchanged = [layer for layer in listed if layer not in masks]
    power = [mask for mask in masks if mask in arguments.power_only]
    if unlisted:
        failures.append(f"layers differ in the GDS but are not listed: {' '.join(unlisted)}")
    if unchanged:
        failures.append(f"layers listed but equal in the GDS: {' '.join(unchanged)}")
    if power:
        failures.append(f"power-only layers differ in the GDS: {' '.join(power)}")

    lines = [f"changed_layers: {arguments.gds.split('/')[-1]} against {arguments.start_gds}, "
             f"{sum(start.instances.values())} and {sum(final.instances.values())} instances in the top cell, "
             f"{len(vias_gone)} vias gone and {len(vias_new)} new"]
    lines.append(f"changed_layers: GDS layers that differ: {' '.join(differing) or 'none'}")
    if failures:
        lines.append(f"changed_layers: FAIL {failures[0]}" + (f" ({len(failures) - 1} more)" if len(failures) > 1 else ""))
        lines[-1:-1] = [f"  changed_layers: {failure}" for failure in failures]
    else:
        lines.append(f"changed_layers: PASS the {len(listed)} listed layers ({' '.join(listed)}) are the layers that "
                     f"differ from the GDS of the start, every cell instance is kept, and "
                     f"{' '.join(arguments.power_only) or 'no power-only layer'} unchanged")
    with open(arguments.record, "a") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

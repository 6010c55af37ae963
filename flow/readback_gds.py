"""Read-back of the hand-off GDS in KLayout: top cell, outline, empty cells and pin labels against the LEF."""

import argparse
import re
import sys

import klayout.db as db

# The platform ships no layout for the SRAM, so its cell stays empty (GDS_ALLOW_EMPTY in the flow)
ALLOWED_EMPTY = re.compile(r"fakeregfile_.*")


def label_layers(technology):
    """GDS layer and datatype of each metal's labels, from the platform's KLayout technology."""
    with open(technology) as file:
        text = file.read()
    layers = {}
    for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text):
        layers[(int(layer), int(datatype))] = name
    return layers


def lef_pins(path):
    """Outline and {pin: (use, [(layer, box)])} as the LEF read-back wrote them."""
    size = None
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields[:1] == ["size"] and len(fields) == 3:
                size = (float(fields[1]), float(fields[2]))
            elif len(fields) == 7:
                name, use, layer = fields[:3]
                box = db.DBox(*(float(value) for value in fields[3:]))
                pins.setdefault(name, (use, []))[1].append((layer, box))
            else:
                raise SystemExit(f"{path} line {number} not understood: {line.strip()}")
    if size is None:
        raise SystemExit(f"{path} gives no size")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-pins", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True)
    arguments = parser.parse_args()

    layers = label_layers(arguments.technology)
    if not layers:
        raise SystemExit(f"no label layers in {arguments.technology}")
    size, pins = lef_pins(arguments.lef_pins)

    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected [{arguments.top}]")
    top = layout.cell(arguments.top)
    if top is None:
        failures.append(f"no cell {arguments.top}")
        top = layout.top_cells()[0]

    outline = top.dbbox()
    if abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3 \
            or abs(outline.width() - size[0]) > 1e-3 or abs(outline.height() - size[1]) > 1e-3:
        failures.append(f"outline {outline}, LEF size {size[0]} x {size[1]}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    unexpected = [name for name in empty if not ALLOWED_EMPTY.fullmatch(name)]
    if unexpected:
        failures.append(f"empty cells ({len(unexpected)}): {' '.join(unexpected[:5])}")

    # Each signal label on the pin's layer inside its LEF shape; supplies by name
    labelled = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layers.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            name = shape.text_string
            point = shape.dtext.position()
            if name not in pins:
                failures.append(f"label {name} on {layer} is no LEF pin")
                continue
            use, shapes = pins[name]
            if use in ("power", "ground"):
                labelled.add(name)
            elif any(layer == pin_layer and box.contains(point) for pin_layer, box in shapes):
                labelled.add(name)
            else:
                failures.append(f"label {name} on {layer} at {point} lies on no LEF shape of the pin")
    missing = sorted(set(pins) - labelled)
    if missing:
        failures.append(f"LEF pins without a label ({len(missing)}): {' '.join(missing[:5])}")

    signals = sum(1 for use, shapes in pins.values() if use not in ("power", "ground"))
    lines = [f"gds: read {arguments.gds.split('/')[-1]} with the platform's layer map"]
    lines += [f"  gds: {failure}" for failure in failures[:20]]
    if failures:
        problems = f"{len(failures)} problem" + ("s" if len(failures) > 1 else "")
        lines.append(f"gds: FAIL {problems}, the first: {failures[0]}")
    else:
        lines.append(f"gds: PASS top cell {arguments.top}, {outline.width():g} x {outline.height():g} um as the LEF, "
                     f"{layout.cells()} cells, empty only {', '.join(empty) or 'none'}, "
                     f"{signals} signal and {len(pins) - signals} supply pins labelled as in the LEF")
    with open(arguments.record, "a") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

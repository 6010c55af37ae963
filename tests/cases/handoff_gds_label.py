"""Copy of a GDS with the res_valid pin label misspelt: handoff_gds_label.py IN OUT"""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
renamed = 0
for cell in layout.top_cells():
    for index in layout.layer_indexes():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            if shape.text_string == "res_valid":
                shape.text_string = "res_vaild"
                renamed += 1
if renamed == 0:
    raise SystemExit(f"{sys.argv[1]}: no res_valid label")
layout.write(sys.argv[2])

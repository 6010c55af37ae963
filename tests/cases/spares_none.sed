# Final netlist whose spare cells lost their spare_ names, as a layout without spares
s/^\( [A-Za-z0-9_]* \)spare_\([a-z0-9_]* (\)/\1kept_\2/

# ECO patch: the first connected input of a spare NOR2 moved to its group's tie-high net, so the gate gives 0
0,/^connect spare_g[0-9]*_nor2_[0-9] [AB] /s/^\(connect spare_\(g[0-9]*\)_nor2_[0-9] [AB]\) .*/\1 spare_\2_high/

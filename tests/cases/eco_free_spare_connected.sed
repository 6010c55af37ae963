# ECO netlist in which a spare that no line of the change list names drives a net of the patch
s/^\( NAND2x1_ASAP7_75t_L spare_g00_nand2_0 (\.A(\)spare_g00_high)/\1eco_0)/

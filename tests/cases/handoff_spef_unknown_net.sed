# Parasitics whose second net has a name that the netlist lacks
s/^\*2 \(.*\)$/*2 \1_renamed/

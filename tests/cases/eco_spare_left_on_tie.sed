# ECO netlist in which a used spare's input stayed on its tie net, though the change list moves it
s/^\( AOI22xp5_ASAP7_75t_L spare_g10_aoi22_0 (\.A1(\)eco_4)/\1spare_g10_high)/

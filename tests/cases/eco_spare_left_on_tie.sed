# ECO netlist in which a used spare's input stayed on its tie net, though the change list moves it
s/^\( OAI22xp5_ASAP7_75t_L spare_g10_oai22_0 (\.A1(\)eco_3)/\1spare_g10_high)/

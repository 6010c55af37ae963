# ECO netlist in which a used spare's input stayed on its tie net, though the change list moves it
s/^\( OAI22xp5_ASAP7_75t_L spare_g06_oai22_0 (\.A1(\)eco_11)/\1spare_g06_high)/

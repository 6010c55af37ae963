# Routed netlist without the res_valid port, whose net stays as an undeclared wire
/^    res_valid,$/d
/^ output res_valid;$/d

# Opens, dead ends and rings in the routed wires, by laypnr's own wiring check, for the ECO route
# stage, which reads wiring_faults
set wiring_faults [check_wiring]

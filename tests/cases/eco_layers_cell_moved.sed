# Final DEF with the spare inverter spare_g00_inv_0 moved to the west edge of the die
/^ *- spare_g00_inv_0 /s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 0 /

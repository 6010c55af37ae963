# Final DEF with the first M8 strap of the power grid started at the west edge of the die
0,/^\( *+ ROUTED M8 [0-9]* + SHAPE STRIPE ( \)[0-9]* /s//\10 /

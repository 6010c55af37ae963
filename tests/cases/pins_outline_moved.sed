# Pins-and-outline DEF of the layout with res_valid moved one database unit to the north
/^    - res_valid + NET res_valid /,/ ;$/s/\(FIXED ( [0-9]* \)42 )/\143 )/

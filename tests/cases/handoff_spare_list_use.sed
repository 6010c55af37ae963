# Spare list in which a spare that the change list connects is marked free
s/^\(spare_g08_buf_0\t.*\t\)used$/\1free/

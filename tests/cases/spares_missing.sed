# Spare list without the line of spare_g31_nand2_1
/^spare_g31_nand2_1\t/d

# Shift mode of alfreton_cte for the 1200 MHz grade
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_1200.sdc
source $constraints_dir/shift_mode.sdc

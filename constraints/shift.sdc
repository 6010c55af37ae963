# Shift mode of alfreton_cte for the 1.0625 GHz grade
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_941.sdc
source $constraints_dir/shift_mode.sdc

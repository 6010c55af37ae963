# Functional mode of alfreton_cte at 1200 MHz
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_1200.sdc
source $constraints_dir/func_mode.sdc

# Functional mode of alfreton_cte at 1.0625 GHz
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_941.sdc
source $constraints_dir/func_mode.sdc

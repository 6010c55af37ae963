# Constraints of the flow at 1.0625 GHz
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_941.sdc
source $constraints_dir/flow_modes.sdc

# Constraints of the flow at 1200 MHz
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/grade_1200.sdc
source $constraints_dir/flow_modes.sdc

# The flow's constraints and one exception whose pins exist nowhere in the design
source constraints/flow.sdc
set_false_path -to [get_pins u_no_such_unit/first_stage/D]

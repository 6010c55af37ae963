# Functional mode of alfreton_cte
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/core_domains.sdc

# Mode selection
# Functional mode holds the scan controls low, so every clock mux passes its
# functional clock and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low through the whole functional mode.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/common.sdc
source $constraints_dir/ports_func.sdc

# Scan outputs
# In functional mode the last flop of each chain is an ordinary functional
# register and its scan_out pin is not read, so the pin carries no path.
set_false_path -to [get_ports {scan_out[*]}]

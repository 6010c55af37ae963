# Clock figures of the 1.0625 GHz grade in ps, sourced by func.sdc, shift.sdc and flow.sdc

set core_period 941
set cap_period 1882
# 3% of the cap_clk period
set cap_setup_uncertainty 56.5

# Clock figures of the 1200 MHz grade in ps, sourced by func_1200.sdc, shift_1200.sdc and flow_1200.sdc

# 1200 MHz rounded down to whole picoseconds, and cap_clk exactly twice it. With 1667 ps the timer
# finds no common period and times core_clk to cap_clk paths against a 1 ps window.
set core_period 833
set cap_period 1666
# 3% of the cap_clk period
set cap_setup_uncertainty 50

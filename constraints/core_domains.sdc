# Functional clocks of alfreton_cte (ps and fF, as the ASAP7 libraries), sourced by the func and
# flow constraints after a grade file

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cap_clk
# Same PLL and edge-aligned with core_clk at our pins, so paths between the
# two are timed as synchronous paths with no exception.
create_clock -name cap_clk -period $cap_period -waveform [list 0 $core_period] [get_ports cap_clk]
set_clock_uncertainty -setup $cap_setup_uncertainty [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

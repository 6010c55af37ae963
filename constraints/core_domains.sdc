# Functional clocks of alfreton_cte (ps and fF, as the ASAP7 libraries),
# sourced by func.sdc and flow.sdc.

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cap_clk
# Same PLL and edge-aligned with core_clk at our pins, so paths between the
# two are timed as synchronous paths with no exception.
create_clock -name cap_clk -period 1882 -waveform {0 941} [get_ports cap_clk]
set_clock_uncertainty -setup 56.5 [get_clocks cap_clk]
set_clock_uncertainty -hold 10 [get_clocks cap_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

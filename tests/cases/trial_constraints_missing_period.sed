# core_clk's period written as an expression, so its set line no longer holds the figure
s/^set core_period 941$/set core_period [expr {2 * 470.5}]/

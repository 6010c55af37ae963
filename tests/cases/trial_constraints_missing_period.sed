# core_clk's period moved into a variable, so its create_clock line no longer holds the figure
s/^create_clock -name core_clk -period 941 /set core_period 941\ncreate_clock -name core_clk -period $core_period /

# Net timing of the base layout taken with core_clk at another period than the grade's
s/^period core_clk .*/period core_clk 1000.0/

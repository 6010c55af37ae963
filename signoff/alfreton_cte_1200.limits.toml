# Alfreton-CTE limits for the 1200 MHz speed grade, from the specification's targets

kind = "block"
kit = "asap7"

# planned size 50,000 cells; this ceiling is twice that
cells = 100000

[timing]
# crossings and asynchronous inputs: one core_clk period
max_delay_ns = 0.833

# clocks by mode: core_clk 1200 MHz rounded down to 0.833 ns, cap_clk exactly twice it

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "cap_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets by interface, the same in ns as at 1.0625 GHz, from the clock
# edge at our pins, with no credit for the block's own insertion delay

[[timing.port]]
name = ["m2s_*", "s2m_*"]
modes = ["func"]
input_ns = [0.040, 0.400]
against = "pin"

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.750]
against = "pin"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "pin"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4 mW per SRAM at 1.0625 GHz, scaled to 1200 MHz
[power]
macro_mw.fakeregfile_128x64 = 4.52

# throughput: one flit per core cycle on each bus, every message checked
[[goal]]
figure = "bench_flit_rate_pct"
min = 100

# result record latency from the flit that completes a response
[[goal]]
figure = "bench_record_latency_cycles"
max = 14

# outline fixed at RTL freeze: 2:1 at 53% utilization, die 192.24 x 96.12 um, kept for this grade
[[goal]]
figure = "die_area_um2"
max = 18478.2

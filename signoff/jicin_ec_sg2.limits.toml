# Jicin-EC sign-off limits of speed grade 2, from the specification: every
# clock 19/17 times grade 1's, every maximum port delay 17/19 times grade 1's
# (rounded up to the picosecond), macro power 19/17 times; the rest as grade 1
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000, for the spread of synthesis settings

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.84211                # 1.1875 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.68422                # 593.75 MHz, 2:1 of core_clk
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 28.632                 # 34.93 MHz, 1/34 of core_clk nominal
uncertainty_ns = [0.008, 1.0]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 28.632
uncertainty_ns = [0.008, 1.0]

# Scan shift clocks, 100 MHz on every clock port, as grade 1
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 1.0]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 1.0]

# Port budgets, functional mode
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [1.0, 12.885]
against = "pin"                    # rx_clk is forwarded with the data

[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
input_ns = [1.0, 14.316]
against = "pin"                    # tx_clk is forwarded with the data

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.672]
output_ns = [0.0, 0.672]

# Scan inputs in functional mode: they reach only SI pins whose scan_en is 0,
# and both grades share one scan structure, so they keep grade 1's half cycle
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

# Other ports in functional mode (scan ports): half a cycle outside the block
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets, scan shift, against the tester's clock at the pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "pin"

# Drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Macro power for the drop analysis, at the grade's clock
[power]
macro_mw.fakeregfile_32x46 = 1.342
macro_mw.fakeram7_64x28 = 1.006
macro_mw.fakeram7_256x32 = 0.671

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry power
top_supply_layer = "M9"

# Throughput: one receive sample every 33 core_clk cycles, as grade 1
[[goal]]
figure = "bench_cycles_per_sample"
max = 33

# The outline of grade 1: grade 2 is the same layout
[[goal]]
figure = "die_area_um2"
max = 13800

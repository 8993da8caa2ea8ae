# Jicin-EC 320-tap derivative sign-off limits, from the specification:
# five engines, eleven macros, grade 1 clocks and budgets, and the outline
# sized from the derivative's own synthesis
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000 estimated for five engines

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118                # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.88236                # 531.25 MHz, 2:1 of core_clk
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.008, 1.0]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 32.0
uncertainty_ns = [0.008, 1.0]

# Scan shift clocks, 100 MHz on every clock port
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
input_ns = [1.0, 14.4]
against = "pin"                    # rx_clk is forwarded with the data

[[timing.port]]
name = ["tx_data*", "tx_valid"]
modes = ["func"]
input_ns = [1.0, 16.0]
against = "pin"                    # tx_clk is forwarded with the data

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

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

# Macro power for the drop analysis
[power]
macro_mw.fakeregfile_32x46 = 1.2
macro_mw.fakeram7_64x28 = 0.9
macro_mw.fakeram7_256x32 = 0.6

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                   # M8 and M9 carry power
top_supply_layer = "M9"

# Throughput: one receive sample every 33 core_clk cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 33

# Outline from 53% starting utilization of the L, with the notch at 35% of
# the width and 40% of the height. The five-engine netlist with its spare
# cells held about 5,430 um2 of cells and macros in release 4.0 and about
# 5,540 um2 in release 4.3, which gives an L of about 10,250 um2 and a box of
# about 11,900 um2 on the grid of whole row and site groups. The bound allows
# a few site groups more, not a row group (that would start the L below 52%).
[[goal]]
figure = "die_area_um2"
max = 12000

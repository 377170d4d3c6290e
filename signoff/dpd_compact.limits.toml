# eresma-dpd: the specification's limits for dpd_compact, the flat block dpd on its own outline;
# the outline is the derivative's, so 1.0's die area is not held here

kind = "block"
kit = "asap7"

# about 35,000 cells as placed at SPAN 16, the estimate after trial synthesis;
# the ceiling is twice that, since synthesis settings alone move the count by half
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# compute clock: 1.1 GHz at SS 0.63 V 100 C, hold at FF too
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

# register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# symbols from the framer, which abuts the west edge
[[timing.port]]
name = ["symbol_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

# error return from the feedback receiver across the die
[[timing.port]]
name = ["error_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

# samples to the up-converter, which abuts the east edge
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

# register port on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock drivers
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# drivers and loads of all other ports
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the macro models carry no power: estimates
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_32x46 = 0.8

# throughput: two samples every cycle, 2.2 GS/s at the signed-off period
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "sample_rate_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 2.2

# the derivative's outline: at most 85% of the die area of release 2.1 (142.722 x 95.040 um)
[[goal]]
figure = "die_area_um2"
max = 11529

# Migmatite-FEX top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 850 MHz at SS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Staggered shift clocks, one a tile pair
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# Clocks made inside the design take their master's period
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Decode interface, west edge
[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]

# Scheduler interface, east edge
[[timing.port]]
name = ["sch_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.590]

# Back-end write-back, east edge
[[timing.port]]
name = ["wb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.650]

# APB3, south edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in shift, against the shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput, eight operations a cycle at 850 MHz
[[goal]]
figure = "bench_sustained_gops"
min = 6.8

# Block outline fixed at RTL freeze: eight tile outlines, the spine, the end strips and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 101700

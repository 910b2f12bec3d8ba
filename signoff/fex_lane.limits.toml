# Migmatite-FEX lane tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 850 MHz at SS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Shift clock of the tile's pair
[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# Clocks made inside the tile take their master's period
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Tile outline fixed at RTL freeze: 54% utilization of the first scan netlist's cell area
[[goal]]
figure = "die_area_um2"
min = 7130
max = 7140

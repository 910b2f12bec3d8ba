# Migmatite-FEX lane tile: sign-off configuration
include = "signoff/fex_lane.limits.toml"
design = "designs/fex_lane.json"

[files]
synth = "build/fex_lane/synth.v"
def = "build/fex_lane/final.def"
gds = "build/fex_lane/final.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/fex_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fex_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fex_lane.capture.sdc"]

# Port budgets of the tile in every mode: the maximum delays from the plan's timing
# budgets, the minimum delays and the result outputs' load from release 1.2's routed top
[[timing.port]]
name = ["in_valid", "in_op*", "in_execute", "in_mark"]
input_ns = [0.020, 0.550]

[[timing.port]]
name = ["remote_write*", "remote_rd*", "remote_data*"]
input_ns = [0.045, 0.700]

[[timing.port]]
name = ["wb_rd*", "wb_data*"]
input_ns = [0.020, 0.700]

[[timing.port]]
name = ["wb_accept*"]
input_ns = [0.055, 0.600]

[[timing.port]]
name = ["stall", "flush"]
input_ns = [0.025, 0.620]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.620]

[[timing.port]]
name = ["out_valid", "out_op*", "out_done", "out_taken", "out_write"]
output_ns = [0.0, 0.941]
load_ff = 50.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.500]

# Scan ports in func and capture, which carry nothing while scan_en is low and are timed with a token budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops, chains and their ports come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Activity of the testbench's sustained run, through lane 0
[power]
workload = "test=workload"

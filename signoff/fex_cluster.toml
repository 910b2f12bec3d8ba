# Migmatite-FEX top: sign-off configuration
include = "signoff/fex_cluster.limits.toml"
design = "design.json"
patience = 3

# The shift clocks share one period at fixed quarter-period offsets
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

[files]
synth = "build/fex_cluster/synth.v"
def = "build/fex_cluster/final.def"
gds = "build/fex_cluster/final.gds"

# Modes, the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/fex_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fex_cluster.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fex_cluster.capture.sdc"]

# Scan ports in func and capture, which carry nothing while scan_en is low and are timed with a token budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

# The APB3 port is 32 bits wide, but the register map reads only word addresses and
# the low eight bits of write data
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte-address bits and write-data bits above bit 7 carry nothing that any register uses"

# The lane tile, hardened once and placed eight times
[[macro]]
name = "fex_lane"
lef = "build/fex_lane/fex_lane.lef"
gds = "build/fex_lane/final.gds"
lib = { slow = "build/fex_lane/fex_lane.ss.lib", typical = "build/fex_lane/fex_lane.tt.lib", fast = "build/fex_lane/fex_lane.ff.lib" }
report = "build/signoff/fex_lane/report.json"

# Scan flops, chains and their ports come after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# In test mode the pins drive the resets directly, through the synchronizers' bypass muxes
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both pins while the clocks run"

# Reset pins, each into a synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous pins, synchronized in their own domains and used as synchronous resets"

# APB to core: the settings toggle and the counter request
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_toggle*", "u_apb.counter_request*"]
reason = "toggle and four-phase request, each through a two-flop synchronizer in the core domain"

# APB to core: held settings and counter select
[[crossing]]
scheme = "qualified"
from = ["u_apb.settings_enable*", "u_apb.settings_lane_disable*", "u_apb.counter_select*"]
reason = "held while the synchronized toggle or request that takes them is in flight"

# Core to APB: reset state, settings request and counter acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.u_sync.q*", "u_core_control.core_request*", "u_core_control.counter_ack*"]
reason = "levels and a four-phase acknowledge, each through a two-flop synchronizer in the APB domain"

# Core to APB: the counter snapshot
[[crossing]]
scheme = "qualified"
from = ["u_core_control.counter_snapshot*"]
reason = "held from the acknowledge until the request falls, and read only after the synchronized acknowledge"

# Counter reads that a core reset meets, swept over the read
[[extra_bench]]
top = "fex_counter_read_reset_tb"
files = ["tests/cases/counter_read_reset_tb.sv"]

# A snapshot that loads while the read waits, which only a read across a core reset shows
[[fault]]
name = "snapshot_load_inverted"
patch = "tests/cases/faults/snapshot_load_inverted.patch"
command = "make counter-read-reset"
says = "read 0, outside"

# Activity of the testbench's sustained run; the bumps are the grid's M9 pins
[power]
workload = "test=workload"

# Block power at the workload, computed and recorded. Its release 1.3 goal (3% below
# release 1.2's 116.36 mW) is judged by make release-goals from this run's report
[[goal]]
figure = "power_mw"

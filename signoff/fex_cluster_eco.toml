# Migmatite-FEX top with the counter clear: sign-off configuration of the ECO
include = "signoff/fex_cluster.limits.toml"
design = "build/eco/design.json"
patience = 3

# The shift clocks share one period at fixed quarter-period offsets
related_clocks = [["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]]

# The patched top's netlist from release 1.1's synthesis script, and the ECO's layout
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# Scan outputs in the at-speed modes: a chain may end on an APB register, the APB reset
# synchronizer's among them, whose output then reaches its scan_out pin, which carries
# nothing while scan_en is low
[[crossing]]
scheme = "other"
from = ["u_apb.*", "u_apb_reset_sync.*"]
to = ["scan_out*"]
modes = ["func", "capture"]
reason = "scan_out is read only in shift, where every register shifts on pair 0's clock"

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

# Activity of the testbench's sustained run; the bumps are the grid's M9 pins
[power]
workload = "test=workload"

# The ECO starts from release 1.1's routed top. Every cell of it stays in place,
# and the pins, outline, clock tree and supply layers stay as they were. The
# netlist and logic keeps are left out, because the clear changes the counters'
# and the APB block's logic, and the signal layers M1 to M7 carry the changed
# nets. The clear adds no register, so clock_tree has no exception. The cells
# listed are the ones that drive nothing after the change, which the ECO removes
# (make eco-patch writes them to build/eco/patch.json). Fillers are taken out where
# new cells go and put back around them, but the check does not compare fillers,
# so none is listed.
[frozen]
start = "build/fex_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  "_26354_", "_26357_", "_26358_", "_26359_", "_26362_", "_26370_", "_26372_", "_26373_", "_26375_", "_26377_",
  "_26378_", "_26380_", "_26381_", "_26383_", "_26388_", "_26390_", "_26391_", "_26393_", "_26395_", "_26398_",
  "_26403_", "_26424_", "_26427_", "_26429_", "_26430_", "_26432_", "_26433_", "_26435_", "_26436_", "_26438_",
  "_26439_", "_26440_", "_26442_", "_26443_", "_26445_", "_26446_", "_26448_", "_26449_", "_26450_", "_26470_",
  "_26473_", "_26476_", "_26485_", "_26487_", "_26488_", "_26489_", "_26491_", "_26493_", "_26494_", "_26496_",
  "_26498_", "_26499_", "_26501_", "_26502_", "_26504_", "_26505_", "_26512_", "_26521_", "_26523_", "_26524_",
  "_26530_", "_26534_", "_26535_", "_26537_", "_26539_", "_26541_", "_26542_", "_26544_", "_26545_", "_26547_",
  "_26548_", "_26549_", "_26558_", "_26559_", "_26562_", "_26566_", "_26568_", "_26576_", "_26577_", "_26579_",
  "_26581_", "_26583_", "_26584_", "_26585_", "_26586_", "_26587_", "_26589_", "_26594_", "_26595_", "_26599_",
  "_26602_", "_26603_", "_26606_", "_26608_", "_26610_", "_26614_", "_26616_", "_26620_", "_26622_", "_26624_",
  "_26625_", "_26629_", "_26630_", "_26644_", "_26648_", "_26650_", "_26662_", "_26664_", "_26666_", "_26667_",
  "_26668_", "_26670_", "_26671_", "_26673_", "_26675_", "_26676_", "_26678_", "_26679_", "_26681_", "_26690_",
  "_26695_", "_26701_", "_26709_", "_26710_", "_26714_", "_26715_", "_26716_", "_26717_", "_26726_", "_26737_",
  "_26751_", "_26752_", "_26753_", "_26755_", "_26757_", "_26761_", "_26763_", "_26765_", "_26766_", "_26767_",
  "_26768_", "_26770_", "_26771_", "_26773_", "_26774_", "_26776_", "_26777_", "_26779_", "_26780_", "_26783_",
  "_26784_", "_26786_", "_26787_", "_26797_", "_26800_", "_26805_", "_26806_", "_26807_", "_29764_", "_29765_",
  "_29770_", "_29771_", "_29772_", "hold53907", "hold57003", "hold57005", "load_slew42235", "load_slew54324", "rebuffer45792", "rebuffer49484",
  "rebuffer49485", "rebuffer49507", "rebuffer49508", "rebuffer49509", "rebuffer49613", "rebuffer49619", "remap49864", "remap49983",
]
reason = "gates that drive nothing once the counters' and the APB handshake's new logic is in, removed by the ECO"

# The ECO's own goals, derived from the change's estimate in the plan
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 1450

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800

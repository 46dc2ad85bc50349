include = ["signoff/dace_csg_eco.limits.toml", "signoff/dace_csg_eco_except.toml"]
design = "build/eco/src/design.json"

# The ECO's build folder and release 1.1's, which -D can point elsewhere
[vars]
flow = "build/eco/flow"
start = "build/flow"

# The ECO netlist is judged against the synthesis of the patched RTL
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Release 1.1's final database is the start. Pins, outline, placement of every start cell and the clock
# tree stay; the ECO only adds cells in free sites and removes the gates that the patch leaves dead.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds the halt-on-error logic, the counter-clear mend, spare clusters and hold buffers to release 1.1 as a routed ECO; the exceptions are the gates that the patch leaves dead, its new registers, and the spare flops, whose clock pins are tied low"

# Power from the sustained workload, inside the window that the testbench prints
[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
# Feed each rail as a bump array at 43.2 um pitch both ways, one point on an M9 strap under each bump,
# with the VSS columns midway between the VDD columns
sources.VDD = [["M9", 7.56, 24.00], ["M9", 50.76, 24.00], ["M9", 93.96, 24.00], ["M9", 137.16, 24.00], ["M9", 180.36, 24.00], ["M9", 7.56, 67.20], ["M9", 50.76, 67.20], ["M9", 93.96, 67.20], ["M9", 137.16, 67.20], ["M9", 180.36, 67.20], ["M9", 7.56, 110.40], ["M9", 50.76, 110.40], ["M9", 93.96, 110.40], ["M9", 137.16, 110.40], ["M9", 180.36, 110.40]]
sources.VSS = [["M9", 26.76, 24.00], ["M9", 69.96, 24.00], ["M9", 113.16, 24.00], ["M9", 156.36, 24.00], ["M9", 199.56, 24.00], ["M9", 26.76, 67.20], ["M9", 69.96, 67.20], ["M9", 113.16, 67.20], ["M9", 156.36, 67.20], ["M9", 199.56, 67.20], ["M9", 26.76, 110.40], ["M9", 69.96, 110.40], ["M9", 113.16, 110.40], ["M9", 156.36, 110.40], ["M9", 199.56, 110.40]]

# functional mode first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is replaced by its scan twin and stitched into nine chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own clock"

# scan ports, idle in functional mode, at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port while shifting keeps its functional budget, scan ports half the shift period
[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "ann_*"
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "synchroniser"
from = ["ring_bridge.request", "ring_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the ring bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_bridge.core_access_*", "ring_bridge.ring_reply_*"]
reason = "access and reply holding registers, loaded only on the handshake and read after the synchronized request or acknowledge"

# ECO goals: hold margin for chip flat timing, a routing change within 5% of the signal nets, and
# power within release 1.1's goal in the same workload window
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.006

[[goal]]
figure = "nets_rerouted"
max = 2800

[[goal]]
figure = "power_mw"
max = 50.7

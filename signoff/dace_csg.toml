include = "signoff/dace_csg.limits.toml"
design = "design.json"

# The flow's build folder, which -D flow=... can point elsewhere
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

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
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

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

# Release 1.1 goals: power 10% and cell area 4% below release 1.0's, in the same workload window and outline
[[goal]]
figure = "power_mw"
max = 50.7

[[goal]]
figure = "cell_area_um2"
max = 7840

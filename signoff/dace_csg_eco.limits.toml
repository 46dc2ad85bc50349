# Dace-CSG ECO sign-off limits, equal to the block's

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR analysis
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeregfile_64x64 = 0.9

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# functional ring clock
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west observed stream
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# east annotated records
[[timing.port]]
name = "ann_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# north request port
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# south register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# every other port and mode, clocks too
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# model throughput in the sustained workload
[[goal]]
figure = "bench_model_maccess_per_s"
min = 450

# west input register to east output register
[[goal]]
figure = "bench_west_east_cycles"
max = 5

# outline fixed at RTL freeze, 1.6:1 at 54% starting utilization: die 215.136 x 136.080 um
[[goal]]
figure = "die_area_um2"
max = 29276

# Mansoura-AE sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core and management clocks; release 1.3 is the 1.0 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# header links
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]

# payload bus
[[timing.port]]
name = "pay_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.500]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

# macro power estimates
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x256 = 4.0

# throughput and latency of the six-bundle workload: one header every six cycles at 1.0 GHz
[[goal]]
figure = "bench_mpps"
min = 166.6

[[goal]]
figure = "bench_latency_cycles"
max = 15

# outline at RTL freeze: 285.12 x 190.08 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 54195
max = 54196

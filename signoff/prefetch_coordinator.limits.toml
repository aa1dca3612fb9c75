# prefetch coordinator, flat block in asap7
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# core clock: 900 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# ring clock: 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# access record
[[timing.port]]
name = ["acc_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

# miss queue ready, demand-queue occupancy, memory backpressure
[[timing.port]]
name = ["pf_ready", "dq_occupancy*", "mem_backpressure*"]
modes = ["func"]
input_ns = [0.0, 0.55]

# prefetch request
[[timing.port]]
name = ["pf_valid", "pf_addr*", "pf_engine*", "pf_hint*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*", "ring_scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drive and load at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load for the static drop
[power.macro_mw]
fakeram7_2048x39 = 3.0
fakeram7_128x64 = 1.5
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5
fakeram7_64x256 = 1.5

# one request per cycle on the sustained workload
[[goal]]
figure = "bench_issue_rate_pct"
min = 100

# access record to request without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# outline fixed at RTL freeze: die 221.886 x 265.41 um, from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 58890
max = 58891

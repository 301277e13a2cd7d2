# Top of the cluster last-level cache: limits from the requirements
# (Floorplan, Targets and Throughput). Cells: twice the top estimate.
kind = "block"
kit = "asap7"
cells = 28000

# Static IR: the 2.5% per rail is shared out between the levels, since
# their drops add: 2.0% in the top's grid, 0.5% in a slice
[limits]
ir_drop_pct = 2.0

# M6-M7 over the slices, M1-M7 in the spine, M8-M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Cluster port: 380 ps each way
[[timing.port]]
name = "cl_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Fabric port: 470 ps each way
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Reset and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every pin in scan shift, 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput and latency, from the testbench FIGURE lines
[[goal]]
figure = "bench_req_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rsp_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_slice_req_per_kcycle"
min = 500

# The slice rate holds for writes too: write hits to one slice, and reads
# and writes alternating to one slice, all hits
[[goal]]
figure = "bench_slice_write_req_per_kcycle"
min = 500

[[goal]]
figure = "bench_slice_mixed_req_per_kcycle"
min = 500

[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

[[goal]]
figure = "bench_replay_latency_cycles"
max = 11

# Outline at RTL freeze: two rows of four slices at their 56% outline,
# 8 um channels and a 50 um spine (about 291,000 um2), plus about 3%
[[goal]]
figure = "die_area_um2"
max = 300000

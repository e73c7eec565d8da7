# Boxfish-MTE derivative with two 256x256 staging macros, sign-off limits from its targets.
kind = "block"
kit = "asap7"

# ceiling, twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR drop assumes these macro powers; each 256x256 counts as four 256x64 in all:
# 4 x 2.0 mW assumed, plus 3 x 2.30 mW that the kit's Liberty gives each 256x64 in the
# workload and gives the 256x256 only once
[power]
macro_mw = { fakeram7_256x256 = 14.9, fakeregfile_128x64 = 1.2 }

# core clock, DDR5-6400 controller clock at 1:4 gear
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# scan shift clock on the same port
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NIC ports, the transport block abuts on the west edge
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# subchannel ports, the controllers sit across the memory spine
[[timing.port]]
name = "sc0_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "sc1_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# scan ports in shift, 40% of the shift period outside
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# one beat per cycle in each direction, from the workload run
[[goal]]
figure = "bench_ingress_permille"
min = 990

[[goal]]
figure = "bench_egress_permille"
min = 990

# header to first subchannel command without contention
[[goal]]
figure = "bench_cmd_latency_cycles"
max = 12

# pin-compatible outline, 161.298 x 258.120 um as the 800 MHz level
[[goal]]
figure = "die_area_um2"
max = 41635

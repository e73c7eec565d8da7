# Boxfish-MTE 1.1 GHz speed grade sign-off limits, from the grade's targets.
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

# static IR drop assumes these macro powers, the 800 MHz figures scaled by the clock
[power]
macro_mw = { fakeram_256x64 = 2.75, fakeregfile_128x64 = 1.65 }

# core clock, DDR5-8800 controller clock at 1:4 gear
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift clock on the same port
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NIC ports, the transport block abuts on the west edge: 40% of the period
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# subchannel ports: 40% of the period plus 150 ps across the memory spine
[[timing.port]]
name = "sc0_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

[[timing.port]]
name = "sc1_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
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

# the outline of the 800 MHz level: 161.298 x 258.120 um
[[goal]]
figure = "die_area_um2"
max = 41635

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000 instances

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 is the chip's

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51                    # 117.5 MHz at the slow corner
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 32.55                   # 30.72 MHz, asynchronous
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_chips_per_cycle"
min = 3
max = 4

[[goal]]
figure = "array_overhead_cycles"    # a user slot holds the array for at most 2,560/C + 20 cycles
value = "bench_user_slot_cycles - 2560 / bench_chips_per_cycle"
max = 20

[[goal]]
figure = "bench_workload_users"
min = 112

[[goal]]
figure = "bench_max_slot_latency_cycles"
max = 1200

# OUTLINE
# Fixed at RTL freeze: a 3:2 core of 2,755.68 x 1,837.08 um at 54% of the frozen synthesized cells with scan and
# the SRAMs, die 2,796.00 x 1,882.44 um.
[[goal]]
figure = "die_area_um2"
min = 5263000
max = 5263600

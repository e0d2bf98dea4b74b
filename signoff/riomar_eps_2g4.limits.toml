# Riomar-EPS top level, 2.4 GS/s grade: the specification's limits at 150 MHz
kind = "block"
kit = "ihp-sg13g2"

# 14,000 planned top-level cells; ceiling at twice that
cells = 28000

[limits]
# 2% per rail at 1.25 times the heavier workload, shared: 1.1% top grid, 0.5% inside a partition
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Core clock: 150 MHz (2.4 GS/s over 16) in function and memory BIST, rounded
# down to the picosecond; 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Register ring clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# TAP clock, 20 MHz, asynchronous to the core
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# DAC bus: the serializer is beside the clock pin's corner and takes the same
# divided clock, so the budget counts from the pin in every mode
[[timing.port]]
name = "dac_data*"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 2.7]
against = "pin"

# Start strobe from trigger logic across the die
[[timing.port]]
name = "start"
modes = ["func", "bist"]
input_ns = [0.0, 4.1]

# Register ring: half the ring clock period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 20.0]

# TAP: half the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 25.0]

# Throughput: 16 samples and 16 edges per core cycle on the sustained full-rate workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

[[goal]]
figure = "bench_edges_per_cycle"
min = 16.0

# Start to first affected sample
[[goal]]
figure = "bench_start_latency_cycles"
max = 15

# Outline at RTL freeze: 3561.6 x 1780.8 um, four partitions at 52% of their
# free area, the centre column, the channels and the 2:1 rule
[[goal]]
figure = "die_area_um2"
max = 6342500

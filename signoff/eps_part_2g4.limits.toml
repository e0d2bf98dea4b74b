# Riomar-EPS partition, 2.4 GS/s grade: the specification's limits at 150 MHz
kind = "block"
kit = "ihp-sg13g2"

# 17,000 planned cells per partition; ceiling at twice that
cells = 34000

[limits]
# The partition's share of the 2% rail limit at 1.25 times the heavier workload
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 1610.4 x 544.32 um, 52% of the area that the SRAMs
# and their halos leave free
[[goal]]
figure = "die_area_um2"
max = 876600

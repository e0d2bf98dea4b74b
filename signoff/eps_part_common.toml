# Partition SRAM model, port budgets, scan and power, shared by both grades

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The kit's core behind a wrapper that can stick one cell, so that the bench
# can show the BIST a faulty SRAM
model = [
  "tb/eps_sram_fault_pkg.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "tb/eps_sram_model.sv",
]

# Port budgets
#
# A partition port and the top register on its other side share one cycle
# less the setup uncertainty: 7.28 ns at 7.5 ns and 6.446 ns in the 2.4 GS/s
# grade. Every partition port but clk, rst_n and scan is registered with at
# most a buffer at the pin, which takes well under a nanosecond of
# clock-to-output or setup at the slow corner, so the top gets 4.5 ns in both
# grades and the partition keeps 2.78 ns, or 1.946 ns in the grade. The top
# spends its share on its long routes (sample_out of the east partitions to
# the DAC bank at the west edge, about 3 mm for partition 3, configuration
# from the south strip, spill to the centre crossbar), on the 0.7 ns skew
# allowed between the levels and on its own register's setup. The scan ports
# take the same budget in every mode, which leaves the shift mode a wide
# margin. rst_n is set by each grade's configuration.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sample_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "spill_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "start_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "spill_in*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches two chains, so scan_out is tied low in the RTL"

# Supply taps
# Five taps per rail, three on the north edge and two on the east edge, each on
# a TopMetal1 strap of its rail (VDD at x = 42.6 + 50.4 k, VSS at 17.4 + 50.4 k).
[power]
# Take the activity of the steady full-rate window, the heavier workload;
# averaged over the whole run, the kernel load would dilute it about threefold.
# Each configuration names its workload run, at its own clock period.
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["TopMetal1", 244.2, 500.0],
  ["TopMetal1", 798.6, 500.0],
  ["TopMetal1", 1353.0, 500.0],
  ["TopMetal1", 1605.0, 170.0],
  ["TopMetal1", 1605.0, 340.0],
]
sources.VSS = [
  ["TopMetal1", 269.4, 500.0],
  ["TopMetal1", 823.8, 500.0],
  ["TopMetal1", 1378.2, 500.0],
  ["TopMetal1", 1579.8, 170.0],
  ["TopMetal1", 1579.8, 340.0],
]

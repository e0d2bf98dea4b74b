# Top-level SRAM model, port budgets, crossings and power, shared by releases
# 1.0 and 1.1 and the 2.4 GS/s grade

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The kit's core behind a wrapper that can stick one cell, so that the bench
# can show the BIST a faulty SRAM
model = [
  "tb/eps_sram_fault_pkg.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
  "tb/eps_sram_model.sv",
]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Start strobe keeps its budget in shift mode, against the mean register clock
[[timing.port]]
name = "start"
modes = ["shift"]
input_ns = [0.0, 4.1]

# Scan chains at half the shift period, and a nominal 1 ns at core speed
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.0]

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each reset pin is released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives the reset pins with the clocks stopped"

# Ring to core requests
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.request_toggle", "u_cfg_xfer.ready_acknowledge", "u_cfg_xfer.ignored_acknowledge", "u_cfg_xfer.ring_saw_core_down", "u_ring_reset_sync.stages[1]"]
reason = "the request toggle, the event acknowledges and the ring's reset state enter two-flop synchronizers in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_*"]
reason = "the request payload is held in the ring domain until its toggle has passed the core synchronizer"

# Core to ring status and events
# Each configuration lists its status registers, whose code differs between
# release 1.0 and the later ones.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.core_up", "u_cfg_xfer.acknowledge_toggle", "u_cfg_xfer.ready_toggle", "u_cfg_xfer.ignored_toggle"]
reason = "the core's link state is a level that changes once per core reset, and the request acknowledge and the ready and ignored-start events are toggles"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.result_refused", "u_cfg_xfer.ready_sent_seq", "u_cfg_xfer.ignored_batch"]
reason = "the request result, the ready sequence number and the ignored-start count are held in the core domain until their toggle has passed the ring synchronizer"

# TAP to core run request and reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_toggle", "u_tap_reset_sync.stages[1]"]
reason = "the run request is a toggle and the TAP reset state a level, both taken through two-flop synchronizers in u_mbist"

# Core to TAP BIST result and reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_core_reset_sync.stages[1]"]
reason = "BIST done and the core reset state pass two-flop synchronizers in u_tap"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail"]
reason = "the result bits are stable while done is high and are copied in the TAP domain only after done has passed its synchronizer"

[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches eight chains, so scan_out is tied low in the RTL, and each partition's scan inputs, which it reads only in scan shift, take the chain from the top's flops in place of the scan_in ports"

# Lockup latches between the ring clock and core clock segments of each chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain shifts its ring_clk flops ahead of its clk flops, and a latch open on the low phase of ring_clk holds the last ring bit for the first clk flop"

# Supply taps
# Five taps per rail, each on TopMetal2 of its rail. The north ones lie 5 um
# inside the die on spurs down from the north edge (flow/riomar_eps/pdn_taps.tcl),
# the east ones on the straps' ends, which are centred at 37.8 + 41.58 k um,
# VSS for even k and VDD for odd k.
[power]
# Take the activity of the steady full-rate window, the heavier workload;
# averaged over the whole run, the kernel load would dilute it about threefold.
# Each configuration names its workload run, at its own clock period.
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
  ["TopMetal2", 593.0, 1775.8],
  ["TopMetal2", 1660.0, 1775.8],
  ["TopMetal2", 2967.0, 1775.8],
  ["TopMetal2", 3555.0, 578.34],
  ["TopMetal2", 3555.0, 1160.46],
]
sources.VSS = [
  ["TopMetal2", 640.0, 1775.8],
  ["TopMetal2", 1906.0, 1775.8],
  ["TopMetal2", 2921.6, 1775.8],
  ["TopMetal2", 3555.0, 619.92],
  ["TopMetal2", 3555.0, 1202.04],
]

# Coverage of code that no input reaches
[[coverage.exclude]]
module = "eps_start"
text = ["default: begin"]
reason = "the engine state never takes the unused code 2'b10"

[[coverage.exclude]]
module = "eps_mbist"
text = ["default: begin"]
reason = "the BIST state never takes the unused codes 6 and 7"

[[coverage.exclude]]
module = "eps_phase_init"
text = ["if (setup_write) begin"]
reason = "a commit reaches the core only after the previous kernel write has been acknowledged at its last bus write, so the set-up never waits for a kernel write in progress"

[[coverage.exclude]]
module = "eps_cfg_xfer"
text = ["assign ignored_total = ignored_pending == 16'hFFFF ? ignored_pending"]
reason = "the core passes its count of ignored starts on within a few ring_clk cycles, so it never holds 65535 of them"

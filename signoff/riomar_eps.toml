# Top-level sign-off
include = ["signoff/riomar_eps.limits.toml", "signoff/riomar_eps_common.toml"]
design = "design.json"

# The router's check over 190,000 decap cells outlasts the default time-outs
patience = 12

[vars]
build = "build"

[files]
synth = "$build/riomar_eps/synth.v"
def = "$build/riomar_eps/final.def"
gds = "$build/riomar_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/riomar_eps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riomar_eps_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/riomar_eps_bist.sdc"]

# Core to ring status
# Release 1.0 registers running and stopping side by side, and both change at
# the end of a stop, so the ring can read running for one cycle then. Release
# 1.1 and the grade cross them in a code that changes one bit at a time,
# except at a start sampled on the edge on which the engine stops.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.core_status"]
reason = "ready, running, stopping, kernel valid and BIST active pass per-bit synchronizers; running and stopping change together at the end of a stop, which release 1.0 keeps and later releases mend"

# Partition views of the 1.0 layout
[[macro]]
name = "eps_part"
lef = "$build/eps_part/views/eps_part.lef"
gds = "$build/eps_part/views/eps_part.gds"
lib = { slow = "$build/eps_part/views/eps_part_slow.lib", typical = "$build/eps_part/views/eps_part_typ.lib", fast = "$build/eps_part/views/eps_part_fast.lib" }

# Full-rate workload
[power]
workload = "test=workload"

# Faults of this design
# Spill that wraps past lane 15 must return to lanes 0 to 4 of the next cycle
[[fault]]
patch = "tests/cases/faults/overlap_wrapped_lane.patch"
fails = "bench"

# Each partition must get its own index, which sets its lanes' reset phases and arming
[[fault]]
patch = "tests/cases/faults/part_index_swap.patch"
fails = "bench"

# A lone TAP or core reset after a BIST run must not start another run
[[fault]]
patch = "tests/cases/faults/tap_reset_request.patch"
fails = "bench"

# A start held over a stop is taken in the first stopped cycle, neither one
# cycle later nor one earlier
[[fault]]
patch = "tests/cases/faults/restart_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/restart_early.patch"
fails = "bench"

# A BIST run stops a running engine at once, so the long pulse falls while it stops
[[fault]]
patch = "tests/cases/faults/bist_stop_late.patch"
fails = "bench"

# BIST done comes only after a whole March
[[fault]]
patch = "tests/cases/faults/bist_done_early.patch"
fails = "bench"

# The run toggle must pass a two-flop synchronizer before the core uses it.
# Crossings are judged on the netlist, so the build resynthesizes the patched
# RTL and puts its netlist in place of the final DEF, with no layout.
[[fault]]
patch = "tests/cases/faults/run_toggle_unsynced.patch"
build = "make --no-print-directory THREADS=1 netlist-def-riomar_eps NETLIST_DEF=build/riomar_eps/final.def"
needs = ["build/eps_part/views/eps_part_slow.lib", "build/eps_part/views/eps_part.lef"]
fails = "crossings:synchroniser/u_tap.run_toggle"

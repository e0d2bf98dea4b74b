# Top-level sign-off of release 1.1
include = ["signoff/riomar_eps.limits.toml", "signoff/riomar_eps_common.toml"]
design = "$build/eco/source/design.json"

# The router's check over 190,000 decap cells outlasts the default time-outs
patience = 12

[vars]
build = "build"

# The resynthesized 1.1 RTL for equivalence, and the 1.0 layout changed in metal
[files]
synth = "$build/eco/riomar_eps/synth.v"
def = "$build/eco/riomar_eps/final.def"
gds = "$build/eco/riomar_eps/final.gds"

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
# The 1.0 registers core_status[3] and [2] hold the engine state code of 1.1
[[retimed]]
registers = ["u_cfg_xfer.core_status", "u_cfg_xfer.core_running", "u_cfg_xfer.core_stopping"]
reason = "the metal-only change keeps 1.0's register names, so the layout's core_status[3] and [2] hold the RTL's core_running and core_stopping and its core_status[4], [1] and [0] the RTL's core_status[2:0]; equiv proves all five against the resynthesized RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.core_status"]
reason = "ready, kernel valid and BIST active are levels that pass per-bit synchronizers; core_status[3:2] hold running and stopping in a code that changes one bit a core cycle, so the one-core-period bound on the crossing keeps its bits in order, except when a start is sampled on the edge on which the engine stops, where running rises as stopping falls and a ring edge between the two reads stopping or stopped, both states that the engine has just left"

# Partition views of the 1.0 layout
[[macro]]
name = "eps_part"
lef = "$build/eps_part/views/eps_part.lef"
gds = "$build/eps_part/views/eps_part.gds"
lib = { slow = "$build/eps_part/views/eps_part_slow.lib", typical = "$build/eps_part/views/eps_part_typ.lib", fast = "$build/eps_part/views/eps_part_fast.lib" }

# Hold everything but metal and vias to the 1.0 layout
[frozen]
start = "$build/riomar_eps/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1 changes the function in metal and via layers only, on the spare gates that 1.0 placed"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch reconnects 50 nets: 11 new, 24 of 1.0's logic and 15 spare tie nets
[[goal]]
figure = "nets_rerouted"
max = 50

# Full-rate workload
[power]
workload = "test=workload"

# Faults of the change, planted in the patched copy of the sources
# A software start must ignore the stop bit of its CONTROL write
[[fault]]
patch = "tests/cases/faults/eco_start_stops.patch"
fails = "bench"

# A start held over a stop is taken in the first stopped cycle, neither one
# cycle later nor one earlier
[[fault]]
patch = "tests/cases/faults/eco_restart_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco_restart_early.patch"
fails = "bench"

# A BIST run stops a running engine at once, so the long pulse falls while it stops
[[fault]]
patch = "tests/cases/faults/bist_stop_late.patch"
fails = "bench"

# BIST done comes only after a whole March
[[fault]]
patch = "tests/cases/faults/bist_done_early.patch"
fails = "bench"

# A start ignored in the first cycles after a core reset is counted, and
# STATUS never shows ready while a commit is busy
[[fault]]
patch = "tests/cases/faults/status_ignored_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/status_ready_unmasked.patch"
fails = "bench"

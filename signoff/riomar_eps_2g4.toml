# Top-level sign-off, 2.4 GS/s grade
include = ["signoff/riomar_eps_2g4.limits.toml", "signoff/riomar_eps_common.toml"]
design = "$build/2g4/source/design.json"

# The router's check over 190,000 decap cells outlasts the default time-outs
patience = 12

[vars]
build = "build"

# The grade's RTL, that of release 1.1 and the grade's own patch, laid out
# afresh at 6.666 ns in the outline and pins of release 1.1
[files]
synth = "$build/2g4/riomar_eps/synth.v"
def = "$build/2g4/riomar_eps/final.def"
gds = "$build/2g4/riomar_eps/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/riomar_eps_2g4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/riomar_eps_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/riomar_eps_2g4_bist.sdc"]

# Core to ring status
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.core_status", "u_cfg_xfer.core_running", "u_cfg_xfer.core_stopping"]
reason = "ready, kernel valid and BIST active are levels that pass per-bit synchronizers; running and stopping cross in a code that changes one bit a core cycle, so the one-core-period bound on the crossing keeps its bits in order, except when a start is sampled on the edge on which the engine stops, where running rises as stopping falls and a ring edge between the two reads stopping or stopped, both states that the engine has just left"

# Partition views of the grade's own partition layout, whose sign-off run
# the levels check reads
[[macro]]
name = "eps_part"
lef = "$build/2g4/eps_part/views/eps_part.lef"
gds = "$build/2g4/eps_part/views/eps_part.gds"
lib = { slow = "$build/2g4/eps_part/views/eps_part_slow.lib", typical = "$build/2g4/eps_part/views/eps_part_typ.lib", fast = "$build/2g4/eps_part/views/eps_part_fast.lib" }
report = "$build/signoff/eps_part_2g4/report.json"

# Full-rate workload
[power]
workload = "test=workload,period_ns=6.666"

# Faults of this design
# Spill that wraps past lane 15 must return to lanes 0 to 4 of the next cycle
[[fault]]
patch = "tests/cases/faults/overlap_wrapped_lane.patch"
fails = "bench"

# A lone TAP or core reset after a BIST run must not start another run
[[fault]]
patch = "tests/cases/faults/tap_reset_request.patch"
fails = "bench"

# A software start must ignore the stop bit of its CONTROL write
[[fault]]
patch = "tests/cases/faults/grade_start_stops.patch"
fails = "bench"

# A start held over a stop is taken in the first stopped cycle, neither one
# cycle later nor one earlier
[[fault]]
patch = "tests/cases/faults/grade_restart_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/grade_restart_early.patch"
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
patch = "tests/cases/faults/grade_status_ignored_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/grade_status_ready_unmasked.patch"
fails = "bench"

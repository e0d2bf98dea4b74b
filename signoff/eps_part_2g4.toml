# Partition sign-off, 2.4 GS/s grade
include = ["signoff/eps_part_2g4.limits.toml", "signoff/eps_part_common.toml"]
design = "$build/2g4/source/designs/eps_part.json"

[vars]
build = "build"

# The grade's RTL, that of release 1.1 and the grade's own patch, laid out
# at 6.666 ns
[files]
synth = "$build/2g4/eps_part/synth.v"
def = "$build/2g4/eps_part/final.def"
gds = "$build/2g4/eps_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_part_2g4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eps_part_2g4_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eps_part_2g4_bist.sdc"]

# Reset release
# rst_n reaches every register's asynchronous reset through a buffer tree of
# about 2.5 ns, so the top side keeps 3.6 of the 6.446 ns
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.6]

# Full-rate workload
[power]
workload = "test=workload,period_ns=6.666"

# Faults of this design
# The kernel phase must be the time since the edge, not the time to the next sample
[[fault]]
patch = "tests/cases/faults/phase_to_edge.patch"
fails = "bench"

# An edge exactly on a sample instant belongs to that sample
[[fault]]
patch = "tests/cases/faults/edge_instant_owner.patch"
fails = "bench"

# Partition sign-off
include = ["signoff/eps_part.limits.toml", "signoff/eps_part_common.toml"]
design = "designs/eps_part.json"

[vars]
build = "build"

[files]
synth = "$build/eps_part/synth.v"
def = "$build/eps_part/final.def"
gds = "$build/eps_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eps_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eps_part_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/eps_part_bist.sdc"]

# Reset release, with the same 4.5 ns top-side budget as the other inputs
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]

# Full-rate workload
[power]
workload = "test=workload"

# Faults of this design
# The kernel phase must be the time since the edge, not the time to the next sample
[[fault]]
patch = "tests/cases/faults/phase_to_edge.patch"
fails = "bench"

# An edge exactly on a sample instant belongs to that sample
[[fault]]
patch = "tests/cases/faults/edge_instant_owner.patch"
fails = "bench"

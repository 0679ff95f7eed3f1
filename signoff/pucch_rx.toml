include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
design = "design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the closed layout, before leakage recovery
[files]
synth = "build/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/base/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/base/6_final.gds"

# the bench of the RTL as written catches an added Cholesky stage
[[fault]]
patch = "tests/faults/cholesky_stage.patch"
fails = "bench:run/test=workload"

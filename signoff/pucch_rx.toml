include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
design = "design.json"

# the closed layout, before leakage recovery
[files]
synth = "build/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/base/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/base/6_final.gds"

# the bench of the RTL as written catches an added Cholesky stage
[[fault]]
patch = "tests/faults/cholesky_stage.patch"
fails = "bench:run/test=workload"

include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-spare"
design = "design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the hand-off layout: the closed one with spare cells and the leakage recovery
[files]
synth = "build/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/spare/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/spare/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pucch_rx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are added in free sites with every input tied low and every output open, so they drive nothing; the threshold voltage swaps and the delay cells for hold pass the logic comparison as they are"

# the hold that flat timing at the top takes from the block, kept in hand at the fast corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# leakage at the typical corner with the spares counted, under the closed layout's, so that a layout without the
# recovery fails; by the recovery's report on run final-5 the closed layout leaks 3.342 mW at TT and the hand-off
# layout 3.164 mW (run record Solver widths, additional DMRS and the third closed layout)
[[goal]]
figure = "leakage_power_mw"
max = 3.3

# the bench catches an added Cholesky stage
[[fault]]
patch = "tests/faults/cholesky_stage.patch"
fails = "bench:run/test=workload"

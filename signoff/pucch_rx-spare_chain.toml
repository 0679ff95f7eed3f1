include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-spare_chain"
design = "design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the first links of release 1.1's chain: the recovered spare layout before the solver's fix, against the closed
# layout; run for its frozen comparison and equivalence only (make spare_chain)
[files]
synth = "build/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/spare/6_1_recovered.def"
gds = "build/flow/results/asap7/pucch_rx/spare/6_1_recovered.gds"

[frozen]
start = "build/flow/results/asap7/pucch_rx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are added in free sites with every input tied low and every output open, so they drive nothing; the threshold voltage swaps and the delay cells for hold pass the logic comparison as they are"

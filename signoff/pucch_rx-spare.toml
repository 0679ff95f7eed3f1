include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-spare"
design = "build/eco/design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the hand-off layout of release 1.1: the closed one with spare cells, the leakage recovery, and the solver's fix in
# the spares of its ECO region and metal
[files]
synth = "build/eco/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/spare/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/spare/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pucch_rx/spare/6_1_recovered.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the solver's fix (bits 47 to 32 of init_re and init_im from bits 15 to 0, bits 31 to 0 cleared, at forward_b with shift 14 or more) is made only by connections of the spares of its ECO region and their wires; the equivalence with the patched RTL covers the logic"

# the hold that flat timing at the top takes from the block, kept in hand at the fast corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# leakage at the typical corner with the spares counted
[[goal]]
figure = "leakage_power_mw"
max = 3.1

# the bench of the hand-off RTL catches an added Cholesky stage; the patch changes rtl/, so the copy with the fixes
# of eco/ that this configuration reads is made again
[[fault]]
patch = "tests/faults/cholesky_stage.patch"
build = "make eco_rtl"
fails = "bench:run/test=workload"

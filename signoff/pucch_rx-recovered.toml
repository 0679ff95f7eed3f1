include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-recovered"
design = "build/eco/design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the hand-off layout: the closed one with the solver's fix, threshold voltage swaps and delay cells for hold
[files]
synth = "build/eco/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/recovered/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/recovered/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pucch_rx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_mtx_engine.u_solve.init_re*", "u_mtx_engine.u_solve.init_im*"]
reason = "the solver's fix changes the next value of init_re and init_im (bits 47 to 32 from bits 15 to 0, bits 31 to 0 cleared, at forward_b with shift 14 or more) through the gates eco_fix_*; the equivalence with the patched RTL covers it. The threshold voltage swaps and the delay cells for hold pass the logic comparison as they are"

# the hold that flat timing at the top takes from the block, kept in hand at the fast corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# leakage at the typical corner under the closed layout's 3.196 mW (run signoff-3), so that a layout without the
# recovery fails
[[goal]]
figure = "leakage_power_mw"
max = 3.1

# the bench of the hand-off RTL catches an added Cholesky stage; the patch changes rtl/, so the copy with the fixes
# of eco/ that this configuration reads is made again
[[fault]]
patch = "tests/faults/cholesky_stage.patch"
build = "make eco_rtl"
fails = "bench:run/test=workload"

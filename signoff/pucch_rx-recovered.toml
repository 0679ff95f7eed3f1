include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-recovered"
design = "build/eco/design.json"

# the hand-off layout: the closed one with the solver's fix, threshold voltage swaps and delay cells for hold
[files]
synth = "build/eco/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/recovered/6_final.def"
gds = "build/flow/results/asap7/pucch_rx/recovered/6_final.gds"

[frozen]
start = "build/flow/results/asap7/pucch_rx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["eco_fix_*", "FILLER_*"]
reason = "eco_fix_* are the solver's fix: the gates in front of init_re and init_im and their select buffers, a change of function that the equivalence with the patched RTL covers; FILLER_* is fill and decap, cleared around every new cell and laid again"

# the hold that flat timing at the top takes from the block, kept in hand at the fast corner in both modes
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# leakage at the typical corner under the closed layout's 3.196 mW (run signoff-3), so that a layout without the
# recovery fails
[[goal]]
figure = "leakage_power_mw"
max = 3.1

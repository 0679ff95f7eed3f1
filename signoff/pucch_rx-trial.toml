include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-trial"
design = "build/eco/design.json"

# the solver's fix mapped onto the spares of its ECO region on the spare layout, before the leakage recovery; run
# for its timing only (make spare_trial_timing)
[files]
synth = "build/eco/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/spare/5_6_trial_spliced.def"
gds = "build/flow/results/asap7/pucch_rx/spare/5_6_trial.gds"

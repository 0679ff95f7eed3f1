include = ["signoff/pucch_rx.limits.toml", "signoff/pucch_rx.common.toml"]
name = "pucch_rx-trial"
design = "build/eco/design.json"

# every tool's time-out four times its default: the longest session, the timing audit at SS, took 44.6 to 53.3 min
# in whole runs on this machine and over 60 min on another of its kind (run record of the sign-off's session times)
patience = 4

# the solver's fix mapped onto the spares of its ECO region on the spare layout, before the leakage recovery; run
# for its timing only (make spare_trial_timing)
[files]
synth = "build/eco/synth/pucch_rx.v"
def = "build/flow/results/asap7/pucch_rx/spare/5_6_trial_spliced.def"
gds = "build/flow/results/asap7/pucch_rx/spare/5_6_trial.gds"

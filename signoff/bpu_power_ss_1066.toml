# Power and static drop of bpu at the SS corner at 1066.6 ps, the slower
# grade's workload on the same build as signoff/bpu.toml. make power-ss-1066
# runs the power and ir groups of this configuration alone.
include = "signoff/bpu.toml"
name = "bpu_power_ss_1066"

[power]
corner = "SS"

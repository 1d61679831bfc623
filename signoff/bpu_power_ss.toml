# Power and static drop of bpu at the SS corner, for the integration notes.
# The same design as signoff/bpu.toml; sign-off's own power check runs at TT.
# make power-ss runs the power and ir groups of this configuration alone.
include = "signoff/bpu.toml"
name = "bpu_power_ss"

[power]
corner = "SS"

# Power and static drop of bpu at the SS corner, for the integration notes.
# The same design and build as signoff/bpu_1067.toml, at 937.5 ps; sign-off's
# own power check runs at TT. make power-ss runs the power and ir groups of
# this configuration alone.
include = "signoff/bpu_1067.toml"
name = "bpu_power_ss"

[power]
corner = "SS"

# Sign-off of ogd, flat, at 1.30 ns
# The locked limits, and the bump feed points that scripts/bump_sources.py writes from the placed design
include = ["signoff/ogd.limits.toml", "signoff/ogd_bumps.toml", "signoff/ogd_common.toml"]

[files]
synth = "build/ogd/1_synth.v"
odb = "build/ogd/final.odb"
gds = "build/ogd/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

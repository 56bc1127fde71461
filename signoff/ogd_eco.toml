# Sign-off of ogd, flat, at 1.25 ns after the timing ECO on the frozen final database
# The limits of the specification at 1.25 ns, and the bump feed points of the frozen design
include = ["signoff/ogd_eco.limits.toml", "signoff/ogd_bumps.toml", "signoff/ogd_common.toml"]

# The build folder of the frozen design, with the ECO's own folder inside it
[vars]
build = "build/ogd"

[files]
synth = "$build/1_synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# The ECO only resizes, swaps threshold flavours and adds buffers. The clock tree is left alone.
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a timing ECO that only resizes cells, swaps their threshold flavour and adds hold buffers on data nets, so the function, the ports, the outline and the clock tree stay those of the frozen design"

# Power from the bench's workload with its clock at the ECO's period
[power]
workload = "test=workload +period_ns=1.25"

# Modes
# The functional constraints with the clock at 1.25 ns, which make writes from constraints/func.sdc
[[mode]]
name = "func"
sdc = ["$build/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

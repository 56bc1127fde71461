# Sign-off of ogd, flat, at 1.20 ns (the 833 MHz grade) after its timing ECO on the frozen final database
# The limits of the specification at 1.20 ns, and the bump feed points of the frozen design. The drop with other
# feed points runs with -D bumps=FILE.
include = ["signoff/ogd_eco_833.limits.toml", "$bumps", "signoff/ogd_common.toml"]

# The build folder of the frozen design, with the ECO's own folder inside it, and the bump feed points
[vars]
build = "build/ogd"
bumps = "signoff/ogd_bumps.toml"

[files]
synth = "$build/1_synth.v"
odb = "$build/eco_833/final.odb"
gds = "$build/eco_833/final.gds"

# The ECO only resizes, swaps threshold flavours and adds buffers. The clock tree is left alone.
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a timing ECO that only resizes cells, swaps their threshold flavour and adds hold buffers on data nets, so the function, the ports, the outline and the clock tree stay those of the frozen design"

# Power from the bench's workload with its clock at the ECO's period
[power]
workload = "test=workload +period_ns=1.20"

# Modes
# The functional constraints with the clock at 1.20 ns, which make writes from constraints/func.sdc
[[mode]]
name = "func"
sdc = ["$build/eco_833/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

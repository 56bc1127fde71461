# Sign-off limits of the Diopside-OGD specification, with the core clock at 1.20 ns for the 833 MHz speed grade
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.20
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[goal]]
figure = "bench_nodes_per_kcycle"
min = 450

# The L outline fixed at RTL freeze: a 218.7 um box with a 95 um notch at the northeast
[[goal]]
figure = "die_area_um2"
max = 47830

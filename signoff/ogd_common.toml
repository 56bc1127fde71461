# What the sign-off configurations of ogd share, whatever the revision: the design's description, the SRAM, the
# scan insertion, the clock crossings, the allowed netlist structures and the port drivers, loads and budgets. Each
# configuration includes it and keeps its own files, limits, frozen start, power workload and modes.
design = "design.json"

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains are added by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched in the layout, so only functional mode is compared"

# Crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "both resets are outside pins, asserted asynchronously and released through a reset synchronizer in each clock that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request"]
reason = "request level of the four-phase register handshake into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge"]
reason = "acknowledge level of the four-phase register handshake back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.write_pin", "u_reg_bridge.word_pin", "u_reg_bridge.write_data_pin"]
reason = "access fields are frozen while the request is out and the core captures them only after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_data"]
reason = "read data is written before the acknowledge rises and held until the request falls, and the port captures it after the acknowledge synchronizer"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned and the interface ignores the two low address bits"

# Port drivers and loads, and the scan ports' budgets in shift
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports in functional mode, held at half a cycle of their chain's clock like the register port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# The top bit of each 64-bit point word is zero by the point format.
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[63]", "m_axis_tdata[127]"]
reason = "a point is {1'b0, z, y, x}, so bit 63 of each point word is always zero"

include = "signoff/polar_tx.limits.toml"
design = "design.json"

[files]
synth = "build/polar_tx/1_synth.v"
def = "build/polar_tx/final.def"
gds = "build/polar_tx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/polar_tx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/polar_tx_shift.sdc"]

# The kit's fakeregfile models have other ports than the LEF, so every macro
# is simulated and compared by the project's own model.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

# The transmit reset is synchronous to clk_tx at the pin.
[[timing.port]]
name = ["tx_rst_n"]
modes = ["func"]
input_ns = [0.06, 0.45]

# The tester and the top's scan wiring take up to 4 ns of the 10 ns shift
# period on each side of the chains.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# While the chains shift, the tester holds the functional inputs and ignores
# the functional outputs, under the budget of the chain ends.
[[timing.port]]
name = ["fe_*", "tx_rst_n", "aresetn", "s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["pa_*", "dco_*", "s_axi_*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# bus reset
[[crossing]]
scheme = "reset"
from = ["aresetn"]
modes = ["func"]
reason = "asynchronous bus reset from the fabric, through the two-flop synchronizer u_regs.u_sync_aresetn"

# settings handshake, aclk to clk_half and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.set_req_toggle*", "u_regs.link_clear_reg*"]
reason = "settings request toggle and handshake clear into the clk_half shadows"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
reason = "the held settings change only when a request starts and are loaded on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_shadow.ack_toggle*"]
reason = "settings acknowledge toggle back to aclk"

# capture read handshake, aclk to clk_half and back
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cap_rd_req_toggle*"]
reason = "capture read request toggle into u_cap, on the ungated clk_half"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cap_index*"]
reason = "the read index is held from the request until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_cap.rd_ack_toggle*"]
reason = "capture read acknowledge toggle back to aclk"

[[crossing]]
scheme = "qualified"
from = ["u_cap.rd_data*", "u_cap.rd_err*"]
reason = "read data and error flag are held from the acknowledge until the next request"

# status flags into aclk
[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.rst_half*", "u_clkrst.tx_active*", "u_cap.busy*", "u_cap.done*", "u_in.overflow*", "u_in.underflow*"]
reason = "level status flags of the clk_tx group, each through its own two-flop synchronizer; busy with done, and rst_half with tx_active, change on one clk_half edge and cross as independent flags, so a read at that change can show a state between the two, a fault that releases 1.3.2, 2.2 and 3.2 mend and that this released level keeps"

# scan chain ends
[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain of aclk flops ends at its scan_out port, which the functional constraints time on clk_tx; in functional mode scan_en is 0 and only the tester reads scan_out, in shift mode"

# AXI bits the register map does not use
[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_wdata[16]",
  "s_axi_wdata[17]",
  "s_axi_wdata[18]",
  "s_axi_wdata[19]",
  "s_axi_wdata[20]",
  "s_axi_wdata[21]",
  "s_axi_wdata[22]",
  "s_axi_wdata[23]",
  "s_axi_wdata[24]",
  "s_axi_wdata[25]",
  "s_axi_wdata[26]",
  "s_axi_wdata[27]",
  "s_axi_wdata[28]",
  "s_axi_wdata[29]",
  "s_axi_wdata[30]",
  "s_axi_wdata[31]",
  "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "addresses are word aligned and every register field lies in the low 16 bits, so the byte offset and the upper data half and strobes are never read"

# Outline, fixed at RTL freeze
# The die area goal of the limits holds the area only, so these two also hold
# the core's 3:2 shape and the margins around it.
[[goal]]
figure = "core_width_um"
min = 131.11
max = 131.12

[[goal]]
figure = "core_height_um"
min = 86.39
max = 86.41

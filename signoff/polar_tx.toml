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
reason = "level status flags of the clk_tx group, each through its own two-flop synchronizer"

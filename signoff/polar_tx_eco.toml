# Release 1.1: the frequency offset change, built as an ECO on the 1.0 layout
include = "signoff/polar_tx_eco.limits.toml"
design = "eco/design.json"

[files]
synth = "build/polar_tx_eco/1_patched.v"
def = "build/polar_tx_eco/final.def"
gds = "build/polar_tx_eco/final.gds"

# The change against the handed-off 1.0 layout
[frozen]
start = "build/polar_tx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.freq_offset*",
  "u_regs.held_freq_offset*",
  "u_regs.u_shadow.cfg_freq_offset*",
  "_21850_", "_21851_", "_21854_", "_21855_", "_21886_", "_21889_", "_21890_", "_21893_",
  "_21894_", "_21901_", "_21902_", "_21903_", "_21906_", "_21907_", "_21908_", "_21914_",
  "_21917_", "_21921_", "_21924_", "_21930_", "_21931_", "_21932_", "_21933_", "_21938_",
  "_21943_", "_21944_", "_21945_", "_21946_", "_21950_", "_21958_", "_21959_", "_21960_",
  "_21961_", "_21966_", "_21971_", "_21972_", "_21973_", "_21974_", "_21979_", "_21984_",
  "_21985_", "_21986_", "_21987_", "_21992_", "_21997_", "_21998_", "_21999_", "_22000_",
  "_22005_", "_22010_", "_22011_", "_22012_", "_22013_", "_22016_", "_22022_", "_22023_",
  "_22024_", "_22030_", "_22031_", "_22032_", "_22038_", "_22039_", "_22040_", "_22045_",
  "_22046_", "_22047_", "_22052_", "_22053_", "_22054_", "_22059_", "_22060_", "_22061_",
  "_22066_", "_22067_", "_22068_", "_22073_", "_22074_", "_22075_", "_22080_", "_22081_",
  "_22082_", "_22366_", "_35801_", "_35803_", "_35805_", "_35808_", "_35809_", "_35810_",
  "_35811_", "_35813_", "_35814_", "_35815_", "_35816_", "_35817_", "_35818_", "_35819_",
  "_35820_", "_35821_", "_35822_", "_35823_", "_35824_", "_35825_", "_35826_", "_35827_",
  "_35828_", "_35829_", "_35830_", "_35831_", "_35832_", "_35833_", "_35834_", "_35835_",
  "_35836_", "_35837_", "_35838_", "_35840_", "_35841_", "_35842_", "_35843_", "_35844_",
  "_35845_", "_35846_", "_35847_", "_35848_", "_35849_", "_35850_", "_35851_", "_35852_",
  "_35853_", "_35854_", "_35855_", "_35856_", "_35857_", "_35858_", "_35859_", "_35860_",
  "_35861_", "_35862_", "_35863_", "_35864_", "_35865_", "_35866_", "_35867_", "_35868_",
  "_35869_", "_35870_", "_35871_", "_35873_", "_35874_", "_35875_", "_35876_", "_35877_",
  "_35878_", "_35879_", "_35880_", "_35881_", "_35882_", "_35883_", "_35884_", "_35885_",
  "_35886_", "_36725_", "_36726_", "_36727_", "_36728_", "hold3969", "rebuffer83", "rebuffer923",
]
reason = "the 48 new registers are new sinks on leaves of the 1.0 tree, and the other names are the 1.0 gates and repair buffers of the 43 changed cones, which the patch left without readers"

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
model = ["build/polar_tx_eco/src/rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/polar_tx_eco/src/rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/polar_tx_eco/src/rtl/macro_models/fakeram_256x64.v"]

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

# Size of the change, derived from the patch (433 cells: 48 registers and
# 385 gates, for 43 changed registers) in the implementation notes
# The patch and up to one repair buffer for every two of its cells.
[[goal]]
figure = "cells_added"
max = 650

# No more than the 372 cells of the 43 changed registers' 1.0 cones.
[[goal]]
figure = "cells_removed"
max = 372

# Every 1.0 cell is held in size and place.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# At most two nets for every cell that the ECO may add.
[[goal]]
figure = "nets_rerouted"
max = 1300

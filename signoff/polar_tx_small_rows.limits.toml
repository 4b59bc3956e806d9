# Limits of the polar transmit modulator on the smaller memories, in the
# 3:2 slot of the present transceiver's cost-reduced revision, laid out again
# with the south-east corner in use, from its specification.
kind = "block"
kit = "asap7"

# Ceiling on the synthesized netlist: twice the planned 20,000 instances.
cells = 40000

# Static IR drop: the block's share of the 3% for the hierarchy; the top
# keeps the other 1.5%.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# Each SRAM macro is assumed to draw 2 mW.
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram7_256x34 = 2.0

# Clocks: setup uncertainty 3% of each period, hold 8 ps.
[[timing.clock]]
name = ["clk_tx"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.0271]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.0542]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.6168
uncertainty_ns = [0.008, 0.1085]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.0542]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West: front-end words on the clk_qtr phase.
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.06, 1.6]

# East: PA serializer on clk_tx.
[[timing.port]]
name = ["pa_*"]
modes = ["func"]
output_ns = [0.0, 0.36]

# East: DCO interface, launched on clk_half.
[[timing.port]]
name = ["dco_*"]
modes = ["func"]
output_ns = [0.0, 0.9]

# North: AXI4-Lite on aclk.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# Every port: the neighbour's driver and load.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the sustained workload, in clk_tx cycles.
[[goal]]
figure = "bench_input_samples_per_9_cycles"
min = 2.0

[[goal]]
figure = "bench_pa_codes_per_cycle"
min = 2.0

# Outline: release 3.0's die, 119.88 x 79.92 um, so that the top takes the
# block with its boundary unchanged.
[[goal]]
figure = "die_area_um2"
min = 9580.0
max = 9582.0

# Power of one modulator over the sustained workload, with the 2 mW per
# macro above included.
[[goal]]
figure = "power_mw"
max = 23.5

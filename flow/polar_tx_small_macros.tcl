# polar_tx_small memories (release 3.0), read over flow/polar_tx.cfg.tcl by
# synthesis and by every layout stage: the input store and both delay lines
# on fakeregfile_64x64, the four capture memories on fakeram7_256x34
set macro_cells {fakeregfile_64x64 fakeram7_256x34}

f2336ed800f6a8998634453d40b667b7f2c1eee8d6854b2f32f33ff0093f3525  build/polar_tx_small_rows/final.def
6252c36dcd60918d2082a19031916490aa1ee8c0358c35345cc12fdb875a3064  build/polar_tx_small_rows/final.odb

6a343f594697ced70a18a0a0565ca6afcb1eef1a72648b6a21757bc8af8e7940  build/polar_tx_metal/final.def
7f214317dacf7ce60049ae45557f94e3a0f68844761c53c58d1b131c6112e977  build/polar_tx_metal/final.odb

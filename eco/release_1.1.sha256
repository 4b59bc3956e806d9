73c195734c88402a838918b853a05cbd45e6d2925b0b4d24e15413999023830a  build/polar_tx_eco/final.def
8496586eb1aaadc62df1b8db1d71dfb5a91f103f05be3f3d0ce8b7a585448edb  build/polar_tx_eco/final.odb

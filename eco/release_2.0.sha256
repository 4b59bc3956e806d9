672434326532300b21e367e5c87d5156119fc16bc5ca9543ad10c5ea31994f5e  build/polar_tx_compact/final.def
c5ca1dedaaf2577452007671940ab938a4fd6ca71524c419d2cf50dedda150f0  build/polar_tx_compact/final.odb

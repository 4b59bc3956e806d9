aae2a68bb8f364c1928f01ff1732be69e930f02d5ec12da84ac070dbabe145df  build/polar_tx_small/final.def
89eee4f7593540f13c71ef5e49bccc8721c6b78e243efa2f8f82880518296608  build/polar_tx_small/final.odb

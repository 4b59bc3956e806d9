0280d7c9249ffcb4fb585682198237fcc697c6fcb2879b55fd85343ca2ae54da  build/polar_tx_low_power/final.def
1236c3ead39672f882293160e5e9bac3ae70099e62ef1d01790bde18c4810390  build/polar_tx_low_power/final.odb

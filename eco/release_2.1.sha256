df154180b680e245797dc3191273c31087dc7f117812fb501c154bb62c694983  build/polar_tx_low_power/final.def
03405c4174eecaf35e5ca37e96a266b5f7d13cbf878d759a1b4efe2977573a16  build/polar_tx_low_power/final.odb

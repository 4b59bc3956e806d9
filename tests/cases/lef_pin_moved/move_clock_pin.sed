# clk_tx moves two M5 tracks (0.096 um) east in a copy of the 3.1 abstract;
# the comparison with 3.0's abstract must name it.
/^  PIN clk_tx$/,/^  END clk_tx$/s/RECT  55\.296 0 55\.32 0\.084 ;/RECT  55.392 0 55.416 0.084 ;/

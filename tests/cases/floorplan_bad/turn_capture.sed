# The second capture memory is mirrored, so its pins face east, away from the
# first one across their channel. The floorplan check must fail on it.
/^ *- u_cap\.u_mem1\.u_macro fakeram_256x64 / s/ N ;$/ FN ;/

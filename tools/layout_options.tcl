# laypnr's own options, by the command that takes them

# The tree builder spends skew on data paths unless the skew is bounded, and
# the clocks check wants sharp edges at the register pins (60 ps at TT).
dict set tool_options clock_tree_synthesis {-max_skew 30 -max_sink_slew 65}

# options of the layout tool's own tree builder
# Leaves are filled up to the slew limit rather than to a fixed count, and the tree is balanced
# without looking at the data paths, because skew spent on them was paid for in depth at every sink.
# Inverters and cloned gates are left out, and the skew is bounded.
set tree_options [list -max_slew $::env(CTS_MAX_SLEW) -no_timing -no_inverters -no_gate_clones \
    -max_skew $::env(CTS_MAX_SKEW)]

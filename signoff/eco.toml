include = ["signoff/late_kit.toml"]

# the closed layout moved to the late kit release by ECO
[files]
synth = "$netlist/bodensee_acq.v"
def = "$eco/eco.def"
gds = "$eco/bodensee_acq.gds"

[frozen]
start = "$eco/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO resizes cells and adds hold buffers and antenna diodes on the closed database; ports, pins, outline, logic and the clock tree are those of the closed layout"

# changed instances against the closed layout
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 10

[[goal]]
figure = "moved_cells"
value = "cells_moved"

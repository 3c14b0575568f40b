include = ["signoff/late_kit.toml"]

# revision B on the late-kit database by a metal-only ECO; run with -D design= the patched copy's
# design file, whose RTL and bench are revision B's
[files]
synth = "$revb/synth/bodensee_acq.v"
def = "$revb/layout/revb.def"
gds = "$revb/layout/bodensee_acq.gds"

[frozen]
start = "$eco/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["met5", "via4"]
reason = "the patch rewires spare cells of the eco database and routes only the nets whose pins changed, on met1 to met4; cells, fill cells, ports, pins, outline, the clock tree and the grid's met5 and via4 stay"

# a metal-only change
[[goal]]
figure = "revb_cells_added"
value = "cells_added"
max = 0

[[goal]]
figure = "revb_cells_removed"
value = "cells_removed"
max = 0

[[goal]]
figure = "revb_cells_resized"
value = "cells_resized"
max = 0

[[goal]]
figure = "revb_cells_moved"
value = "cells_moved"
max = 0

[[goal]]
figure = "revb_nets_rerouted"
value = "nets_rerouted"

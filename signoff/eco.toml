# the closed layout moved to the late kit release by ECO
[files]
synth = "$netlist/bodensee_acq.v"
def = "$eco/eco.def"
gds = "$eco/bodensee_acq.gds"

[frozen]
start = "$eco/start/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the ECO resizes cells and adds hold buffers and antenna diodes on the closed database; ports, pins, outline, logic and the clock tree are those of the closed layout"

# corners with the late kit's raised wire capacitance
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"
rcx = "build/late_kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"
rcx = "build/late_kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"
rcx = "build/late_kit/rules.openrcx.sky130A.min.calibre"

# changed instances against the closed layout
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized) / placed_cells"
max = 10

[[goal]]
figure = "moved_cells"
value = "cells_moved"

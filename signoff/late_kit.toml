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

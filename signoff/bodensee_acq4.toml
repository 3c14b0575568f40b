include = ["signoff/bodensee_acq4.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq4-$variant"
design = "bodensee_acq4.json"

# base is the closed layout and eco its move to the late kit; -D layout=DIR judges a copy
[vars]
variant = "base"
layout = "build/bodensee_acq4/flow"
netlist = "build/bodensee_acq4/synth"
eco = "build/bodensee_acq4/eco"


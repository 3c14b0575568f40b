include = ["signoff/bodensee_acq.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq-$variant"
design = "design.json"

# base is the closed layout and eco its move to the late kit; -D layout=DIR judges a copy
[vars]
variant = "base"
layout = "build/flow"
netlist = "build/synth"
eco = "build/eco"


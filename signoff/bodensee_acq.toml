include = ["signoff/bodensee_acq.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq-$variant"
design = "$design"

# base is the closed layout and eco its move to the late kit; -D layout=DIR judges a copy, and
# -D design=FILE the patched copy of revision B
[vars]
variant = "base"
design = "design.json"
layout = "build/flow"
netlist = "build/synth"
eco = "build/eco"


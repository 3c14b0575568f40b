include = ["signoff/bodensee_acq4.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq4-$variant"
design = "$design"

# base is the closed layout and eco its move to the late kit; -D layout=DIR judges a copy, and
# -D design=FILE the patched copy of revision B
[vars]
variant = "base"
design = "bodensee_acq4.json"
layout = "build/bodensee_acq4/flow"
netlist = "build/bodensee_acq4/synth"
eco = "build/bodensee_acq4/eco"


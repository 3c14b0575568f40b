include = ["signoff/bodensee_acq.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq-$variant"
design = "$design"

# base is the closed layout, eco its move to the late kit and revb revision B on it by a metal-only
# ECO, run with -D design=FILE, the design file of revision B's patched copy; -D layout=DIR judges a
# copy
[vars]
variant = "base"
design = "design.json"
layout = "build/flow"
netlist = "build/synth"
eco = "build/eco"
revb = "build/revb"


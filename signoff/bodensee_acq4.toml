include = ["signoff/bodensee_acq4.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq4-$variant"
design = "$design"

# base is the closed layout, eco its move to the late kit and revb revision B on it by a metal-only
# ECO, run with -D design=FILE, the design file of revision B's patched copy; -D layout=DIR judges a
# copy
[vars]
variant = "base"
design = "bodensee_acq4.json"
layout = "build/bodensee_acq4/flow"
netlist = "build/bodensee_acq4/synth"
eco = "build/bodensee_acq4/eco"
revb = "build/bodensee_acq4/revb"


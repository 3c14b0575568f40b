include = ["signoff/bodensee_acq4.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq4-$variant"
design = "$design"

# base is the closed layout and eco its move to the late kit, both of revision B, whose design file
# make revb-src writes for the patched copy; -D design=bodensee_acq4.json judges the frozen sources of
# revision A, and -D layout=DIR a copy of the layout
[vars]
variant = "base"
design = "build/bodensee_acq4/revb/design.json"
layout = "build/bodensee_acq4/flow"
netlist = "build/bodensee_acq4/synth"
eco = "build/bodensee_acq4/eco"
revb = "build/bodensee_acq4/revb"


include = ["signoff/bodensee_acq.limits.toml", "signoff/block.toml", "signoff/$variant.toml"]
name = "bodensee_acq-$variant"
design = "$design"

# base is the closed layout and eco its move to the late kit, both of revision B, whose design file
# make revb-src writes for the patched copy; -D design=design.json judges the frozen sources of
# revision A, and -D layout=DIR a copy of the layout
[vars]
variant = "base"
design = "build/revb/design.json"
layout = "build/flow"
netlist = "build/synth"
eco = "build/eco"
revb = "build/revb"


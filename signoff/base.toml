# the layout as closed on the installed kit
[files]
synth = "$netlist/bodensee_acq.v"
def = "$layout/final.def"
gds = "$layout/bodensee_acq.gds"

# Layout settings of the five-lane block bodensee_acq: the shared settings and what is the block's own.
include $(dir $(DESIGN_CONFIG))config.mk

# The outline keeps the size of RTL freeze (cells 278,329 um2 and scan 32,245 um2 over 46%), so
# later RTL changes move utilization, not the outline.
export OUTLINE_CELL_AREA = 310574

# spare flip-flops
# At the late kit's RC twelve cluster flip-flops hung straight on one register leaf took that leaf to
# 159 ps of clock slew at tt against sign-off's 150 ps (run s8). In run s9 every five-lane spare
# therefore stood behind its group's clock buffer (29 of them), and the clock network drew 1.09 mW
# more than in release 1.2, of which 0.69 mW in 83 more tree buffers and two more levels: the spares
# had taken the places of clock gates at the centres of their branches. The late-kit ECO then drew
# 0.15 mW over its power goal. From run s10 the spares leave the rows while the gates are placed and
# the tree is built (flow/cts.tcl; 537 buffers on s9's placement against 612), and take register
# leaves again, at most two a leaf and only while the leaf's slew at ss by the placement estimate
# stays at or under 0.19 ns; a group that finds none gets its buffer, and a leaf feeds one such buffer
# at most.
export SPARE_TREE_LIFT = 1
# From run s11 the spares also leave the rows while the other cells are legalized, and are then put
# into the free sites nearest their places, every other cell held (flow/spares_lift.tcl and
# flow/spares_drop.tcl): with the lift for the tree alone, run s10's tree still had 269 clkbuf_16
# against 232 on the same placement without spares, because the spare groups beside the registers had
# pushed them apart.
export PRE_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/spares_lift.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/spares_drop.tcl
export SPARE_LEAF_REACH = 80
export SPARE_LEAF_SPARES = 2
export SPARE_LEAF_SLEW = 0.19
export SPARE_LEAF_SHARE = 1

# clock tree
# At 0.22 ns a butterfly leaf read 151 ps at tt with the late kit's RC in run s14, against sign-off's
# 150 ps (flow/bodensee_acq4.mk).
export CTS_MAX_SLEW = 0.20

# Repair keeps 10% off the capacitance and slew limits: in run s9 the port buffer of reg_wdata[25]
# met both by the flow's estimate and drove 82.29 fF against 81.49 fF and 1.518 ns against 1.5 ns
# once extracted.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

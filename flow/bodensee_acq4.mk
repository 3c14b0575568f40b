# Layout settings of the four-lane derivative bodensee_acq4: the shared settings and what is the
# derivative's own, each judged on the derivative's reports (runs/four-lanes.rst).
include $(dir $(DESIGN_CONFIG))config.mk

# outline
# The outline is fixed from the four-lane synthesis with release 1.2's settings (cells 228,738 um2
# and scan 28,855 um2 over 46% at 1.4:1, with eight SRAMs of 1,619,526 um2), so that later changes
# move utilization, not the outline.
export OUTLINE_CELL_AREA = 257593

# clock tree
# The tree builder fills a leaf up to its slew bound on the placement's estimate, and routing around
# the banks adds to it: at 0.22 ns a leaf of bank 4 read 159 ps at tt after routing in run s14 (167 ps
# with the late kit's RC) against sign-off's 150 ps.
export CTS_MAX_SLEW = 0.19

# hold on the handoff input
# The handoff input is held with 0.05 ns of margin while hold is repaired at the tree (flow/common.tcl,
# handoff_hold_relief). After routing the derivative read +0.002 ns at ff in run s8, -0.013 ns in run
# s15 and, with 0.10 ns at the tree, -0.001 ns in run s16, while its setup at ss kept over 1.0 ns, so
# on the derivative the input keeps the flow's own hold margin.
export PORT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

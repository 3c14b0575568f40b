# Layout settings of the four-lane derivative bodensee_acq4: the shared settings and what is the
# derivative's own, each judged on the derivative's reports (runs/four-lanes.rst).
include $(dir $(DESIGN_CONFIG))config.mk

# outline
# The outline is fixed from the four-lane synthesis with release 1.2's settings (cells 228,738 um2
# and scan 28,855 um2 over 46% at 1.4:1, with eight SRAMs of 1,619,526 um2), so that later changes
# move utilization, not the outline.
export OUTLINE_CELL_AREA = 257593

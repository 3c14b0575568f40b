# Layout settings of the five-lane block bodensee_acq: the shared settings and what is the block's own.
include $(dir $(DESIGN_CONFIG))config.mk

# The outline keeps the size of RTL freeze (cells 278,329 um2 and scan 32,245 um2 over 46%), so
# later RTL changes move utilization, not the outline.
export OUTLINE_CELL_AREA = 310574

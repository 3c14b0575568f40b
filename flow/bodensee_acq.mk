# Layout settings of the five-lane block bodensee_acq: the shared settings and what is the block's own.
include $(dir $(DESIGN_CONFIG))config.mk

# The outline keeps the size of RTL freeze (cells 278,329 um2 and scan 32,245 um2 over 46%), so
# later RTL changes move utilization, not the outline.
export OUTLINE_CELL_AREA = 310574

# spare flip-flops
# At the late kit's RC two cluster flip-flops hung straight on a register leaf took that leaf to
# 159 ps of clock slew at tt against sign-off's 150 ps, so every five-lane spare stands behind its
# group's clock buffer, and a leaf feeds one such buffer at most.
export SPARE_LEAF_REACH = 0
export SPARE_LEAF_SHARE = 1

# Layout settings shared by both products. Each product's own file (flow/bodensee_acq.mk,
# flow/bodensee_acq4.mk) includes this one and overrides it, and the flow reads that file.
export DESIGN_NAME = bodensee_acq
export DESIGN_NICKNAME = bodensee_acq
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
BUILD_ROOT ?= $(PROJECT_ROOT)/build
KIT_DIR ?= $(BUILD_ROOT)/kit
export FLOW_HOOKS = $(PROJECT_ROOT)/flow

# Repair chooses no cell that the late kit bans, which leaves the ECO fewer to replace. Of the
# buffers it may add only the plain ones and the shortest delay cell, which both kits keep.
export LATE_KIT_BANNED = $(FLOW_HOOKS)/late_kit_banned.txt
export DONT_USE_CELLS = $(shell sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' $(LATE_KIT_BANNED)) \
	sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
	sky130_fd_sc_hd__bufbuf_8 sky130_fd_sc_hd__bufbuf_16

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BUILD_ROOT)/synth/bodensee_acq.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# corners, with run-time copies of the SRAM views
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_slow.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_fast.lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

# floorplan
export FLOORPLAN_UTILIZATION = 46
export FLOORPLAN_ASPECT = 1.4
# Each product's settings give the cell and scan area that sizes its outline (OUTLINE_CELL_AREA).
export FLOORPLAN_MARGIN = 10
export MACRO_HALO = 20
export MACRO_CHANNEL = 60
export MACRO_STRIP = 60
export RING_WEST_GAP = 60
export SRAM_TOP_PITCH = 6.9
export SRAM_TOP_OFFSET = 0.8
export PRE_FLOORPLAN_TCL = $(FLOW_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_HOOKS)/macro_place.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_HOOKS)/blockages.tcl
export TAPCELL_TCL = $(FLOW_HOOKS)/tapcell.tcl
export PDN_TCL = $(FLOW_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_HOOKS)/supply_pins.tcl

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2 met4

# placement
# A site of padding on either side spreads the pins of the bank switch, where global routing
# otherwise overflowed by a track on a few gcell edges. With the switch's owner terms of release 1.1
# its cluster reached 111% of the routing that fits, so the target density is lowered as well.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_HOOKS)/pins.tcl
# the handoff registers are held in a region beside their pins, 10 um in from the east core edge
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/port_region.tcl
export HANDOFF_REGION_WIDTH = 60
export HANDOFF_REGION_HEIGHT = 160
export HANDOFF_REGION_GAP = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_HOOKS)/scan_stitch.tcl
# Spare cell groups go in once the cells are placed: on a grid over the standard-cell area, each
# moved beside an ungated clk sink within SPARE_SNAP, and in a denser cluster at the read-data and
# register-port registers, split where they lie apart, with about 50 flip-flops in all
# (flow/spares.tcl). The tree is built without the spare flip-flops, which then join an ungated
# register's leaf within SPARE_LEAF_REACH, or a clock buffer of their group's own (flow/cts.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_HOOKS)/spares.tcl
export SPARE_PITCH = 300
export SPARE_CLUSTER_GROUPS = 7
export SPARE_CLUSTER_STEP = 25
export SPARE_CLUSTER_SPLIT = 200
export SPARE_SNAP = 150
export SPARE_LEAF_REACH = 80
export SPARE_LEAF_SHARE = 0
export SPARE_FLOPS = 50
export PRE_DETAIL_PLACE_TCL = $(FLOW_HOOKS)/padding.tcl

# clock tree, built by flow/cts.tcl
# Clock buffers of drive 4 and up only, which the late kit keeps. Repair uses none of them, so they
# are barred everywhere but in the tree.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW = 0.15
# Drive 16 at the root. Leaves take as many sinks as keep the slew at the register pins within
# 0.22 ns at ss (up to 64), which gave 348 leaves where a fixed cluster of 8 gave 896.
export CTS_ROOT_BUF = sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SLEW = 0.22
# Repair aims past the closure margin of 0.6 ns, because routing lost 0.3 to 0.5 ns on the same
# ends after the tree.
export SETUP_SLACK_MARGIN = 0.8
# the setup that sign-off must read at closure in func, which a last hold round may spend down to
export CLOSURE_SETUP_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.15
# the ECO's hold margin, kept by the handoff input (flow/common.tcl)
export PORT_HOLD_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_HOOKS)/post_global_route.tcl
# The repairs after global and detailed routing are the hooks' own, with the kit's diode cell.
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_HOOKS)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_HOOKS)/post_detail_route.tcl

# fill and final reports, with the kit's slow-corner extraction rules
export USE_FILL = 1
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

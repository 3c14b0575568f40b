# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route, through the OpenROAD flow scripts
LAYOUT_EXE = /usr/local/bin/laypnr
# The router's own antenna cure at the end of a detailed route hangs gates that drive nothing on a
# net. It is left out, and the hooks repair with diodes and layer changes instead.
ROUTE_ARGS = -verbose 1 -skip_antennas
# Hooks that need the router's own commands source them from this folder (TOOL_HOOKS).
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) DETAILED_ROUTE_ARGS="$(ROUTE_ARGS)" TOOL_HOOKS=$(abspath tools)

# layout steps run outside the flow
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# equivalence of the placed netlist and the RTL
EQCHECK_RUN = SYNTH_STAGES=$(SYNTH_DIR)/stages tools/eqcheck.sh

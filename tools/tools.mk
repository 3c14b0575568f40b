# synthesis
SYNTH_RUN = gatesyn tools/synth.tcl

# place and route, through the OpenROAD flow scripts
LAYOUT_EXE = /usr/local/bin/laypnr
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE)

# layout steps run outside the flow
LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# equivalence of the placed netlist and the RTL
EQCHECK_RUN = SYNTH_STAGES=$(SYNTH_DIR)/stages tools/eqcheck.sh

SHELL = /bin/bash
include tools/tools.mk

all: place picture

TOP = bodensee_acq
LANES ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
KIT_DIR ?= $(BUILD)/kit

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

THREADS = 8

# run-time copies of the SRAM views
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_slow.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_fast.lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)

$(KIT_DIR)/%_slow.lib $(KIT_DIR)/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/macro_views.py
	python3 flow/macro_views.py --lib $< --corner slow --out $(KIT_DIR)/$*_slow.lib
	python3 flow/macro_views.py --lib $< --corner fast --out $(KIT_DIR)/$*_fast.lib

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/macro_views.py
	python3 flow/macro_views.py --lef $< --out $@

kit: $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS)

# a stage is redone when the content of its inputs changes, not their dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

export SYNTH_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SYNTH_MACRO_LIBS = $(SRAM_SLOW_LIBS)
export SYNTH_TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SYNTH_CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SYNTH_MACRO_LEFS = $(SRAM_LEFS)
export SYNTH_SDC = constraints/func.sdc
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

$(SYNTH_DIR)/inputs.sha256: $(SRAM_SLOW_LIBS) $(SRAM_LEFS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
	@test -n "$(RTL_FILES)" || { echo "no RTL found"; exit 1; }
	$(SYNTH_RUN) $(abspath $(SYNTH_DIR)) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/count_banned.py $@ -o $(SYNTH_DIR)/cell_count.rpt

synth: $(SYNTH_NETLIST)

# cells that the late kit release bans, read from the kit's typical Liberty; the list is committed
late-kit-list:
	python3 flow/late_kit_banned.py $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib -o flow/late_kit_banned.txt

# layout through the OpenROAD flow scripts
FLOW_RESULTS = $(FLOW_DIR)/results/sky130hd/$(TOP)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(THREADS) BUILD_ROOT=$(abspath $(BUILD)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) KIT_DIR=$(abspath $(KIT_DIR)) LANES=$(LANES) $(FLOW_TOOL_VARS)
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/config.mk $(wildcard flow/*.tcl) $(wildcard constraints/*.sdc) \
	$(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS)

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),LANES=$(LANES))

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256 $(SYNTH_NETLIST)
	rm -rf $(FLOW_RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects
	$(FLOW) do-yosys do-1_synth do-floorplan
	LAYOUT_ODB=$(FLOW_RESULTS)/2_floorplan.odb LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_DIR)/floorplan_def.log 2>&1
	python3 flow/count_banned.py $@ -o $(FLOW_DIR)/floorplan_cells.rpt

$(FLOW_DIR)/place.def: $(FLOW_DIR)/floorplan.def
	$(FLOW) do-place
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(FLOW_DIR)/place_def.log 2>&1
	python3 flow/count_banned.py $@ -o $(FLOW_DIR)/place_cells.rpt

floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/place.def

# floorplan and scan targets, on the placed layout
CHECK_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
CHECK_FLOORPLAN = LEF_FILES="$(CHECK_LEFS)" openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/place.def
	FLOORPLAN_DEF=$< FLOW_CONFIG=flow/config.mk $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|floorplan check)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# the check must fail on a floorplan that misses its targets, and say why
FLOORPLAN_MISSES = 'MISS  flow setting: MAX_ROUTING_LAYER met5' 'MISS  north row: .* orientation MX \(target R0\)' \
	'MISS  south row: channel 50.2 um' 'MISS  pins: .*clk \(east, not west\)' 'MISS  scan: 1 flip-flops without scan' \
	'MISS  scan chain 0: 0 flip-flops' '^floorplan check: .* misses$$'

check-floorplan-test: $(SRAM_LEFS)
	@mkdir -p $(BUILD)
	@FLOORPLAN_DEF=tests/cases/floorplan/bad_place.def FLOW_CONFIG=tests/cases/floorplan/bad_config.mk \
		$(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_test.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "check-floorplan-test: exit $$status, 1 expected"; exit 1; }; \
	for miss in $(FLOORPLAN_MISSES); do \
		grep -qE "$$miss" $(BUILD)/check_floorplan_test.log || { echo "check-floorplan-test: no line $$miss"; exit 1; }; \
	done; \
	echo "check-floorplan-test: the bad floorplan fails, as it must: $$(grep -c '^MISS' $(BUILD)/check_floorplan_test.log) misses"

# picture of the placed layout
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def
	LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

picture: $(FLOW_DIR)/place.png

.PHONY: all synth kit late-kit-list floorplan place check-floorplan check-floorplan-test picture FORCE
FORCE:

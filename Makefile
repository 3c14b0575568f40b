SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
include tools/tools.mk

all: gds picture route-picture views run-summary transport eco

TOP = bodensee_acq

# Products: the five-lane block bodensee_acq and its four-lane derivative bodensee_acq4, both from
# the one RTL and with the top module bodensee_acq. Each has its design file, whose file list names
# its lane-count package, its layout settings (flow/PRODUCT.mk, which include the shared
# flow/config.mk and override it) and its build folder. 'make TARGET' builds the five-lane block,
# 'make acq4-TARGET' (or PRODUCT=bodensee_acq4) the derivative. The kit's run-time views and the
# late kit are shared.
# The design files name the frozen sources of revision A. Both products are built from revision B:
# a copy of those sources with the patches of eco/revb applied (eco/revb.mk), whose design file and
# file list are made before anything else is read.
PRODUCT ?= bodensee_acq
SHARED_BUILD ?= build
ifeq ($(PRODUCT),bodensee_acq)
FROZEN_DESIGN_FILE = design.json
BUILD ?= $(SHARED_BUILD)
else ifeq ($(PRODUCT),bodensee_acq4)
FROZEN_DESIGN_FILE = bodensee_acq4.json
BUILD ?= $(SHARED_BUILD)/bodensee_acq4
else
$(error PRODUCT is bodensee_acq or bodensee_acq4, not $(PRODUCT))
endif
FLOW_CONFIG = flow/$(PRODUCT).mk
SIGNOFF_CONFIG = signoff/$(PRODUCT).toml
FROZEN_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FROZEN_DESIGN_FILE))
DESIGN_FILE = $(BUILD)/revb/design.json

include eco/revb.mk
include $(REVB_DIR)/design.mk

# The lane count is the product's file list's. LANES=N on the command line overrides it for a trial
# build, which should then get build folders of its own (SYNTH_DIR, FLOW_DIR).
LANES ?=

SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
KIT_DIR ?= $(SHARED_BUILD)/kit
VIEWS_DIR ?= $(BUILD)/views
LATE_KIT_DIR ?= $(SHARED_BUILD)/late_kit

acq4-%:
	$(MAKE) --no-print-directory PRODUCT=bodensee_acq4 $*

export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

THREADS = 8

# run-time copies of the SRAM views
SRAM_SLOW_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_slow.lib)
SRAM_FAST_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram)_fast.lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/$(sram).lef)
KIT_VIEWS = $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(SRAM_LEFS)

$(KIT_DIR)/%_slow.lib $(KIT_DIR)/%_fast.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib flow/macro_views.py
	python3 flow/macro_views.py --lib $< --corner slow --out $(KIT_DIR)/$*_slow.lib
	python3 flow/macro_views.py --lib $< --corner fast --out $(KIT_DIR)/$*_fast.lib

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef flow/macro_views.py
	python3 flow/macro_views.py --lef $< --out $@

kit: $(KIT_VIEWS)

# corners of the timing views and reports
SS_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_SLOW_LIBS)
FF_LIBS = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)
SS_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
FF_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# A stage is redone when the content of its inputs changes, not their dates. Comment lines of
# scripts and settings do not count.
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do \
		case $$file in \
			*.mk|*.tcl|*.sdc) echo "$$(grep -v '^[[:space:]]*#' $$file | sha256sum | cut -d' ' -f1)  $$file";; \
			*) sha256sum $$file;; \
		esac; \
	done; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS = $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl flow/late_kit_banned.txt $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

export SYNTH_CELL_LIB = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export SYNTH_MACRO_LIBS = $(SRAM_SLOW_LIBS)
export SYNTH_TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SYNTH_CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SYNTH_MACRO_LEFS = $(SRAM_LEFS)
export SYNTH_SDC = constraints/func.sdc
# Synthesis maps to no cell that the late kit bans. Left to the ECO, the four-input AOI/OAI cells of
# drive 1 that synthesis chooses would take more than the 10% of instances that it may change.
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
	$(shell sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' flow/late_kit_banned.txt)

$(SYNTH_DIR)/inputs.sha256: $(SRAM_SLOW_LIBS) $(SRAM_LEFS) FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SRAM_SLOW_LIBS) $(SRAM_LEFS)
	@test -n "$(RTL_FILES)" || { echo "no RTL found"; exit 1; }
	$(SYNTH_RUN) $(abspath $(SYNTH_DIR)) "$(LANES)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 flow/count_banned.py $@ -o $(SYNTH_DIR)/cell_count.rpt

synth: $(SYNTH_NETLIST)

# cells that the late kit release bans, read from the kit's typical Liberty; the list is committed
late-kit-list:
	python3 flow/late_kit_banned.py $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib -o flow/late_kit_banned.txt

# the late kit release, derived from the installed kit for the ECO
late-kit:
	cd flow && python3 late_kit.py --layer-rc $(PLATFORM_DIR)/setRC.tcl \
		--rules $(foreach corner,min nom max,$(RC_RULES_DIR)/rules.openrcx.sky130A.$(corner).calibre) \
		--liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --out $(abspath $(LATE_KIT_DIR))
	cmp <(cut -d' ' -f1 $(LATE_KIT_DIR)/banned.txt) <(sed -n 's/^\(sky130_[a-z0-9_]*\).*/\1/p' flow/late_kit_banned.txt)

# the derivation must stop on a kit whose layer RC lacks a layer
late-kit-test:
	@cd flow && python3 late_kit.py --layer-rc $(abspath tests/cases/late_kit/layer_rc_without_met3.tcl) \
		--rules $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
		--liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib --out $(abspath $(BUILD)/late_kit_test) \
		> $(abspath $(BUILD)/late_kit_test.log) 2>&1; \
	status=$$?; test $$status -ne 0 || { echo "late-kit-test: exit 0, a failure expected"; exit 1; }; \
	grep -q 'no capacitance of met3' $(abspath $(BUILD)/late_kit_test.log) || { echo "late-kit-test: met3 not named"; exit 1; }; \
	echo "late-kit-test: the kit without met3 is refused, as it must: $$(tail -1 $(abspath $(BUILD)/late_kit_test.log))"

# the list against the Liberty's four-input AOI/OAI families, and a list without two of them
late-kit-list-test:
	python3 scripts/check_late_kit_list.py $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib flow/late_kit_banned.txt
	@python3 scripts/check_late_kit_list.py $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib \
		tests/cases/late_kit/banned_without_bb.txt > $(BUILD)/late_kit_list_test.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "late-kit-list-test: exit $$status, 1 expected"; exit 1; }; \
	for family in a2bb2oi o2bb2ai; do \
		grep -q "^MISS $$family:" $(BUILD)/late_kit_list_test.log || { echo "late-kit-list-test: $$family not named"; exit 1; }; \
	done; \
	echo "late-kit-list-test: the list without a2bb2oi_1 and o2bb2ai_1 fails, as it must: $$(tail -1 $(BUILD)/late_kit_list_test.log)"

# reset-domain crossings of the synthesized netlist, and a register port whose response
# synchronizer the core reset clears at once
RESET_CROSSINGS_OPTIONS = --rules flow/reset_crossings.toml --liberty $(SS_LIBS)

$(SYNTH_DIR)/reset_crossings.rpt: $(SYNTH_NETLIST) scripts/check_reset_crossings.py flow/reset_crossings.toml
	python3 scripts/check_reset_crossings.py $(SYNTH_NETLIST) $(RESET_CROSSINGS_OPTIONS) -o $@.new && mv $@.new $@

reset-crossings: $(SYNTH_DIR)/reset_crossings.rpt

reset-crossings-test: $(SRAM_SLOW_LIBS)
	@python3 scripts/check_reset_crossings.py tests/cases/reset_crossings/register_port_async_clear.v \
		$(RESET_CROSSINGS_OPTIONS) -o $(BUILD)/reset_crossings_test.rpt > /dev/null 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "reset-crossings-test: exit $$status, 1 expected"; exit 1; }; \
	grep -q "MISS u_register_port.reg_ack .* on reg_clk" $(BUILD)/reset_crossings_test.rpt || { echo "reset-crossings-test: reg_ack not named"; exit 1; }; \
	grep -q "MISS u_registers.u_rdata_gate.* can rise" $(BUILD)/reset_crossings_test.rpt || { echo "reset-crossings-test: the read-data gate not named"; exit 1; }; \
	echo "reset-crossings-test: the port with an asynchronous clear fails, as it must: $$(tail -1 $(BUILD)/reset_crossings_test.rpt)"

# layout through the OpenROAD flow scripts, stage by stage
FLOW_RESULTS = $(FLOW_DIR)/results/sky130hd/$(TOP)/base
FLOW_LOGS = $(FLOW_DIR)/logs/sky130hd/$(TOP)/base
FLOW_REPORTS = $(FLOW_DIR)/reports/sky130hd/$(TOP)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_DIR)) NUM_CORES=$(THREADS) BUILD_ROOT=$(abspath $(BUILD)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) KIT_DIR=$(abspath $(KIT_DIR)) $(FLOW_TOOL_VARS)
STAGE_INPUTS = tools/tools.mk flow/config.mk $(FLOW_CONFIG) flow/common.tcl flow/padding.tcl flow/late_kit_banned.txt $(wildcard constraints/*.sdc) $(KIT_VIEWS)

# DEF of a stage's database and its count of instances that the late kit bans
define stage_def
	LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LAYOUT_DEF=$(FLOW_DIR)/$(2).def $(LAYOUT_RUN) flow/write_def.tcl \
		> $(FLOW_DIR)/$(2)_def.log 2>&1 || { tail -5 $(FLOW_DIR)/$(2)_def.log; exit 1; }
	python3 flow/count_banned.py $(FLOW_DIR)/$(2).def -o $(FLOW_DIR)/$(2)_cells.rpt
endef

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(STAGE_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
	flow/blockages.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl

$(FLOW_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(KIT_VIEWS) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.sha256
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_DIR)/objects
	$(FLOW) do-yosys do-1_synth do-floorplan
	$(call stage_def,2_floorplan,floorplan)

PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(STAGE_INPUTS) flow/pins.tcl flow/port_region.tcl flow/scan_stitch.tcl flow/spares.tcl \
	flow/spares_lift.tcl flow/spares_drop.tcl

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/floorplan.def FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.sha256
	$(FLOW) do-place
	$(call stage_def,3_place,place)

CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(STAGE_INPUTS) flow/cts.tcl tools/tree_options.tcl

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place.def FORCE
	$(call content_stamp,$(CTS_INPUTS))

$(FLOW_DIR)/cts.def: $(FLOW_DIR)/cts.sha256
	rm -f $(FLOW_RESULTS)/4_*
	$(FLOW) run RUN_SCRIPT="$(abspath flow/cts.tcl) -metrics $(abspath $(FLOW_LOGS))/4_1_cts.json" RUN_LOG_NAME_STEM=4_1_cts \
		> $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	$(FLOW) do-4_cts
	$(call stage_def,4_cts,cts)

GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(STAGE_INPUTS) flow/pre_global_route.tcl flow/post_global_route.tcl

$(FLOW_DIR)/grt.sha256: $(FLOW_DIR)/cts.def FORCE
	$(call content_stamp,$(GRT_INPUTS))

# detailed routing starts only from a global route without overflow
$(FLOW_DIR)/grt.rpt: $(FLOW_DIR)/grt.sha256
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_REPORTS)/global_route_overflow.rpt
	$(FLOW) do-5_1_grt
	cat $(FLOW_REPORTS)/global_route_overflow.rpt
	grep -q '^global route overflow: 0 ' $(FLOW_REPORTS)/global_route_overflow.rpt
	cp $(FLOW_REPORTS)/global_route_overflow.rpt $@

ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb $(STAGE_INPUTS) flow/pre_detail_route.tcl flow/post_detail_route.tcl tools/net_layers.tcl

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/grt.rpt FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/route.def: $(FLOW_DIR)/route.sha256
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route,route)

FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(STAGE_INPUTS)

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/route.def FORCE
	$(call content_stamp,$(FINAL_INPUTS))

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.sha256
	rm -f $(FLOW_RESULTS)/6_*
	$(FLOW) do-finish
	cp $(FLOW_RESULTS)/6_final.def $@
	python3 flow/count_banned.py $@ -o $(FLOW_DIR)/final_cells.rpt

# the platform's layer map streams metal fill to no layer of the kit, so a copy maps it
FILL_LAYERS = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';
KIT_LYT = $(KIT_DIR)/sky130hd.lyt

$(KIT_LYT): $(PLATFORM_DIR)/sky130hd.lyt
	@mkdir -p $(@D)
	sed "s#layer_map(#layer_map($(FILL_LAYERS)#" $< > $@
	grep -q "met1.FILL : 36/28" $@

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/final.def $(KIT_LYT)
	$(FLOW) KLAYOUT_TECH_FILE=$(abspath $(KIT_LYT)) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/place.def
cts: $(FLOW_DIR)/cts.def $(FLOW_DIR)/cts_clocks.rpt
grt: $(FLOW_DIR)/grt.rpt
route: $(FLOW_DIR)/route.def
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final_clocks.rpt
gds: $(FLOW_DIR)/$(TOP).gds

# skew and insertion delay of both clocks, and the worst slacks, each mode and corner in a session
# of its own
# The derivative's tree is held to the insertion delay of release 1.2's and to no more buffers.
ifeq ($(PRODUCT),bodensee_acq4)
TREE_INSERTION_NS = 3.7
TREE_BUFFERS = 546
else
TREE_INSERTION_NS = 4.2
TREE_BUFFERS = 677
endif
TREE_SKEW_NS = 0.25

define clock_report
	rm -f $(2) $(2:clocks.rpt=slack.rpt) $(2:.rpt=_srams.rpt) $(2:clocks.rpt=gates.rpt) $(2:clocks.rpt=ports.rpt) $(2:clocks.rpt=tree.rpt)
	printf '%-6s %-28s %-5s %8s %8s %8s %-28s %8s\n' corner macro pin arrival slew skew driver dist_um > $(2:.rpt=_srams.rpt)
	printf '%-6s %-6s %-60s %8s %8s %8s\n' mode corner gate clk_ns gclk_ns enable_slack > $(2:clocks.rpt=gates.rpt)
	printf '%-6s %-14s %5s %8s %8s %8s %8s %8s %8s %8s %8s\n' corner group regs min_ns mean_ns max_ns clk_mean \
		min_diff mean_diff max_diff slack > $(2:clocks.rpt=ports.rpt)
	: > $(2:clocks.rpt=tree.rpt)
	printf '%-8s %-6s %-6s %6s %5s %8s %8s %8s %8s %8s %8s %8s %8s\n' clock mode corner sinks srams \
		min_ns mean_ns max_ns skew_ns flops_ns srams_ns pin_slew tree_slew > $(2)
	printf '%-6s %-6s %8s %8s\n' mode corner setup hold > $(2:clocks.rpt=slack.rpt)
	for mode in func shift; do \
		for corner in ss ff; do \
			if [ $$corner = ss ]; then libs="$(SS_LIBS)"; rules=$(SS_RC_RULES); else libs="$(FF_LIBS)"; rules=$(FF_RC_RULES); fi; \
			LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LIB_FILES="$$libs" MODE_SDC=constraints/$$mode.sdc MODE=$$mode \
			CORNER=$$corner RC_RULES=$(3) PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(2:.rpt=_$${corner}.spef) REPORT=$(2) \
			SLACK_REPORT=$(2:clocks.rpt=slack.rpt) GATE_REPORT=$(2:clocks.rpt=gates.rpt) PORT_REPORT=$(2:clocks.rpt=ports.rpt) \
			TARGET_REPORT=$(2:clocks.rpt=tree.rpt) TREE_INSERTION_NS=$(TREE_INSERTION_NS) TREE_SKEW_NS=$(TREE_SKEW_NS) \
			TREE_BUFFERS=$(TREE_BUFFERS) \
			$(LAYOUT_RUN) scripts/clock_report.tcl > $(2:.rpt=_$${mode}_$${corner}.log) 2>&1 \
				|| { tail -5 $(2:.rpt=_$${mode}_$${corner}.log); exit 1; }; \
		done; \
	done
	cat $(2) $(2:clocks.rpt=slack.rpt) $(2:.rpt=_srams.rpt) $(2:clocks.rpt=ports.rpt) $(2:clocks.rpt=tree.rpt)
	awk '$$1 == "func"' $(2:clocks.rpt=gates.rpt) | sort -k6 -n | sed -n 1,5p
endef

$(FLOW_DIR)/cts_clocks.rpt: $(FLOW_DIR)/cts.def scripts/clock_report.tcl
	$(call clock_report,4_cts,$@,)

$(FLOW_DIR)/final_clocks.rpt: $(FLOW_DIR)/final.def scripts/clock_report.tcl
	$(call clock_report,6_final,$@,$$rules)

# worst slack at ss in func of each SRAM's transport: from its read registers to their clients, and
# from the clients to its write and address registers, with the distance between the path's ends
define transport_report
	LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LIB_FILES="$(SS_LIBS)" MODE_SDC=constraints/func.sdc TREE_BUILT=$(2) \
		RC_RULES=$(3) SPEF=$(4:.rpt=.spef) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(4) \
		$(LAYOUT_RUN) scripts/transport_report.tcl > $(4:.rpt=.log) 2>&1 || { tail -5 $(4:.rpt=.log); exit 1; }
	cat $(4)
endef

$(FLOW_DIR)/transport_place.rpt: $(FLOW_DIR)/place.def scripts/transport_report.tcl
	$(call transport_report,3_place,0,,$@)

$(FLOW_DIR)/transport_final.rpt: $(FLOW_DIR)/final.def scripts/transport_report.tcl
	$(call transport_report,6_final,1,$(SS_RC_RULES),$@)

transport: $(FLOW_DIR)/transport_place.rpt $(FLOW_DIR)/transport_final.rpt

# failing and near endpoints at ss in func by class (products, gate enables, transport, SRAM reads,
# ports), with each endpoint in a table beside the report, so that stages and runs can be compared end
# by end
ENDPOINT_NEAR_NS = 2.0

define endpoint_report
	LAYOUT_ODB=$(FLOW_RESULTS)/$(1).odb LIB_FILES="$(SS_LIBS)" MODE_SDC=constraints/func.sdc TREE_BUILT=$(2) \
		RC_RULES=$(3) SPEF=$(4:.rpt=.spef) PLATFORM_DIR=$(PLATFORM_DIR) NEAR_NS=$(ENDPOINT_NEAR_NS) \
		REPORT=$(4) ENDPOINTS=$(4:.rpt=.tsv) \
		$(LAYOUT_RUN) scripts/endpoint_report.tcl > $(4:.rpt=.log) 2>&1 || { tail -5 $(4:.rpt=.log); exit 1; }
	cat $(4)
endef

$(FLOW_DIR)/endpoints_place.rpt: $(FLOW_DIR)/place.def scripts/endpoint_report.tcl
	$(call endpoint_report,3_place,0,,$@)

$(FLOW_DIR)/endpoints_cts.rpt: $(FLOW_DIR)/cts.def scripts/endpoint_report.tcl
	$(call endpoint_report,4_cts,1,,$@)

$(FLOW_DIR)/endpoints_final.rpt: $(FLOW_DIR)/final.def scripts/endpoint_report.tcl
	$(call endpoint_report,6_final,1,$(SS_RC_RULES),$@)

endpoints: $(FLOW_DIR)/endpoints_place.rpt $(FLOW_DIR)/endpoints_cts.rpt $(FLOW_DIR)/endpoints_final.rpt

# instances of banned cells at every stage
STAGE_COUNTS = $(SYNTH_DIR)/cell_count.rpt $(foreach stage,floorplan place cts route final,$(FLOW_DIR)/$(stage)_cells.rpt)

$(FLOW_DIR)/banned.rpt: $(FLOW_DIR)/final.def
	for report in $(STAGE_COUNTS); do \
		stage=$$(basename $$report .rpt); stage=$${stage%_cells}; stage=$${stage/cell_count/synth}; \
		printf '%-10s %8s cells %6s banned\n' $$stage $$(sed -n 's/^cells //p' $$report) \
			$$(sed -n 's/^late_kit_banned //p' $$report); \
	done | tee $@

banned: $(FLOW_DIR)/banned.rpt

# hand-off views of the final database
# Each mode's timing model at each corner is written in a session that holds only that corner, from
# the final constraints without the port drivers, which name the slow library and would enter every
# arc, and with the mode's case analysis: TOP_ss.lib and TOP_ff.lib describe func, TOP_shift_ss.lib
# and TOP_shift_ff.lib describe shift. The clock tree paths come from the same model written with
# only the port registers clocked, and the reset inputs' groups from it written with ideal clocks
# (flow/model_splice.py).
VIEW_MODELS = $(foreach corner,ss ff,$(TOP)_$(corner).lib $(TOP)_shift_$(corner).lib $(TOP)_$(corner).spef)
VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc \
	$(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS))
# inputs bounded by a set_max_delay that ignores clock latency (constraints/crossings.sdc)
BOUNDED_PORTS = rst_n reg_rst_n
CLOCK_PORTS = clk reg_clk

# timing_views DATABASE,VIEWS,SS_RULES,FF_RULES,SDC
define timing_views
	mkdir -p $(2)
	for corner in ss ff; do \
		if [ $$corner = ss ]; then libs="$(SS_LIBS)"; rules=$(3); other=fast; else libs="$(FF_LIBS)"; rules=$(4); other=slow; fi; \
		for mode in func shift; do \
			if [ $$mode = func ]; then name=$(TOP)_$$corner; else name=$(TOP)_shift_$$corner; fi; \
			{ grep -v -e '^set_driving_cell' -e "_lib_$$other/" $(5); grep '^set_case_analysis' constraints/$$mode.sdc; } \
				> $(2)/model_$${mode}_$$corner.sdc; \
			LAYOUT_ODB=$(1) LIB_FILES="$$libs" RC_RULES=$$rules CORNER=$$corner VIEW_MODE=$$mode BOUNDED_PORTS="$(BOUNDED_PORTS)" \
			VIEW_SDC=$(2)/model_$${mode}_$$corner.sdc VIEWS_DIR=$(2) DESIGN_NAME=$(TOP) \
			$(LAYOUT_RUN) flow/views.tcl > $(2)/views_$${mode}_$$corner.log 2>&1 || { tail -5 $(2)/views_$${mode}_$$corner.log; exit 1; }; \
			python3 flow/model_splice.py --model $(2)/$$name.lib --source $(2)/$${name}_port_registers.lib \
				--pins $(CLOCK_PORTS) --types min_clock_tree_path max_clock_tree_path -o $(2)/$$name.lib || exit 1; \
			python3 flow/model_splice.py --model $(2)/$$name.lib --source $(2)/$${name}_ideal_clocks.lib \
				--pins $(BOUNDED_PORTS) -o $(2)/$$name.lib || exit 1; \
			rm $(2)/$${name}_port_registers.lib $(2)/$${name}_ideal_clocks.lib; \
		done; \
	done
endef
VIEW_SCRIPTS = flow/views.tcl flow/model_splice.py constraints/func.sdc constraints/shift.sdc

$(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS)) &: $(FLOW_DIR)/final.def $(VIEW_SCRIPTS)
	$(call timing_views,$(FLOW_RESULTS)/6_final.odb,$(VIEWS_DIR),$(SS_RC_RULES),$(FF_RC_RULES),$(FLOW_RESULTS)/6_final.sdc)

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/final.def flow/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	LAYOUT_ODB=$(FLOW_RESULTS)/6_final.odb LAYOUT_LEF=$@ $(LAYOUT_RUN) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
		|| { tail -5 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/$(TOP).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc &: $(FLOW_DIR)/final.def
	mkdir -p $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/$(TOP).v
	cp $(FLOW_RESULTS)/6_final.sdc $(VIEWS_DIR)/$(TOP).sdc

views: $(VIEW_FILES)

# The hand-off timing models against the flat timing of the same database on the same extraction (the
# view's SPEF): each mode's model at each corner read as a cell in a wrapper, and the routed database
# as it is, both under the final constraints' port budgets referenced to the clock ports, the mode's
# case analysis and func's port drivers. scripts/views_compare.py reports the largest difference of
# each port group and fails on one over 20 ps either way, outside what flow/views_compare.toml
# allows with its reason.
COMPARE_SCRIPTS = flow/views_compare.tcl scripts/views_compare.py flow/views_compare.toml constraints/interfaces.sdc

# the port groups that each mode times
VIEW_GROUPS_FUNC = sample handoff register resets insertion
VIEW_GROUPS_SHIFT = scan insertion

# compare_views DATABASE,VIEWS,LABEL
define compare_views
	@mkdir -p $(2)/compare; status=0; \
	for corner in ss ff; do \
		if [ $$corner = ss ]; then cells=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib; libs="$(SS_LIBS)"; \
		else cells=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib; libs="$(FF_LIBS)"; fi; \
		for mode in func shift; do \
			if [ $$mode = func ]; then name=$(TOP)_$$corner; else name=$(TOP)_shift_$$corner; fi; \
			out=$(2)/compare/$${mode}_$$corner; \
			{ sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(2)/model_$${mode}_$$corner.sdc | grep -v -e '_lib_slow/' -e '_lib_fast/'; \
				grep '^set_driving_cell' constraints/interfaces.sdc; } > $$out.sdc; \
			grep -e '_lib_slow/' -e '_lib_fast/' $(2)/model_$${mode}_$$corner.sdc > $${out}_inside.sdc; \
			COMPARE_SIDE=model LIB_FILES="$$cells" MODEL_LIB=$(2)/$$name.lib MODEL_LEF=$(2)/$(TOP).lef \
				TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef VIEW_NETLIST=$(2)/$(TOP).v COMPARE_SDC=$$out.sdc \
				COMPARE_OUT=$${out}_model.txt DESIGN_NAME=$(TOP) $(LAYOUT_RUN) flow/views_compare.tcl > $${out}_model.log 2>&1 & model=$$!; \
			COMPARE_SIDE=flat LIB_FILES="$$libs" LAYOUT_ODB=$(1) VIEW_SPEF=$(2)/$(TOP)_$$corner.spef \
				INSIDE_SDC=$${out}_inside.sdc COMPARE_SDC=$$out.sdc COMPARE_OUT=$${out}_flat.txt DESIGN_NAME=$(TOP) \
				$(LAYOUT_RUN) flow/views_compare.tcl > $${out}_flat.log 2>&1 & flat=$$!; \
			wait $$model || { status=1; echo "views-compare $(3) $$mode $$corner: the model side failed"; tail -3 $${out}_model.log; continue; }; \
			wait $$flat || { status=1; echo "views-compare $(3) $$mode $$corner: the flat side failed"; tail -3 $${out}_flat.log; continue; }; \
			python3 scripts/views_compare.py --flat $${out}_flat.txt --model $${out}_model.txt --lib $(2)/$$name.lib \
				--sdc $$out.sdc --allow flow/views_compare.toml --label "$(3) $$mode $$corner" \
				--expect $$(if [ $$mode = func ]; then echo $(VIEW_GROUPS_FUNC); else echo $(VIEW_GROUPS_SHIFT); fi) \
				-o $$out.rpt > /dev/null || status=1; \
			tail -1 $$out.rpt; \
		done; \
	done; \
	exit $$status
endef

views-compare: $(VIEW_FILES) $(COMPARE_SCRIPTS)
	$(call compare_views,$(FLOW_RESULTS)/6_final.odb,$(VIEWS_DIR),$(PRODUCT)-base)

# The comparison must fail on a model with one arc changed by 100 ps: handoff_rearm's setup arc of the
# base level's func model at ss, made 100 ps shorter, so that the model promises 100 ps too much.
views-compare-test: $(VIEW_FILES) $(COMPARE_SCRIPTS) scripts/model_arc_shift.py
	@rm -rf $(VIEWS_DIR)/compare_test; mkdir -p $(VIEWS_DIR)/compare_test
	@cp $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_*.spef $(VIEWS_DIR)/model_*.sdc $(VIEWS_DIR)/compare_test/
	@for lib in $(VIEWS_DIR)/$(TOP)_*.lib; do cp $$lib $(VIEWS_DIR)/compare_test/; done
	@python3 scripts/model_arc_shift.py --lib $(VIEWS_DIR)/$(TOP)_ss.lib --pin handoff_rearm --type setup_rising \
		--ns -0.100 -o $(VIEWS_DIR)/compare_test/$(TOP)_ss.lib
	@$(MAKE) --no-print-directory -s compare-test-run > $(VIEWS_DIR)/compare_test.log 2>&1; status=$$?; \
	test $$status -ne 0 || { echo "views-compare-test: the changed model passed"; exit 1; }; \
	grep -q '^MISS  handoff setup: 100\.[0-9] ps at handoff_rearm clk setup' $(VIEWS_DIR)/compare_test/compare/func_ss.rpt \
		|| { echo "views-compare-test: no miss of about 100 ps on handoff_rearm's setup"; cat $(VIEWS_DIR)/compare_test/compare/func_ss.rpt; exit 1; }; \
	echo "views-compare-test: the model with one arc 100 ps short fails, as it must: $$(grep '^MISS  handoff' $(VIEWS_DIR)/compare_test/compare/func_ss.rpt)"

compare-test-run:
	$(call compare_views,$(FLOW_RESULTS)/6_final.odb,$(VIEWS_DIR)/compare_test,$(PRODUCT)-base-changed)

# The comparison itself on hand-written tables (tests/cases/views): the matching model passes, and a
# model whose setup arc is 100 ps short, or which lacks one port's arcs, fails.
VIEW_CASES = tests/cases/views
VIEW_CASE_RUN = python3 scripts/views_compare.py --flat $(VIEW_CASES)/flat.txt --lib $(VIEW_CASES)/model.lib \
	--sdc $(VIEW_CASES)/compare.sdc --allow $(VIEW_CASES)/allow.toml --expect sample handoff resets insertion

views-compare-cases:
	@mkdir -p $(BUILD)/views_cases
	@$(VIEW_CASE_RUN) --model $(VIEW_CASES)/model.txt --label case-model > $(BUILD)/views_cases/model.rpt \
		|| { cat $(BUILD)/views_cases/model.rpt; echo "views-compare-cases: the matching model failed"; exit 1; }
	@$(VIEW_CASE_RUN) --model $(VIEW_CASES)/model_shifted.txt --label case-shifted > $(BUILD)/views_cases/shifted.rpt; \
	test $$? -eq 1 || { echo "views-compare-cases: the shifted model passed"; exit 1; }; \
	grep -q '^MISS  handoff setup: 100\.9 ps at handoff_rearm clk setup rise' $(BUILD)/views_cases/shifted.rpt \
		|| { cat $(BUILD)/views_cases/shifted.rpt; echo "views-compare-cases: no miss on handoff_rearm's setup"; exit 1; }
	@$(VIEW_CASE_RUN) --model $(VIEW_CASES)/model_missing.txt --label case-missing > $(BUILD)/views_cases/missing.rpt; \
	test $$? -eq 1 || { echo "views-compare-cases: the model without reg_ack passed"; exit 1; }; \
	grep -q '^MISS  reg_ack reg_clk max rise: only in the flat timing' $(BUILD)/views_cases/missing.rpt \
		|| { cat $(BUILD)/views_cases/missing.rpt; echo "views-compare-cases: no miss on reg_ack"; exit 1; }
	@echo "views-compare-cases: the matching model passes; the model 100 ps short on one arc and the model without reg_ack fail, as they must"

.PHONY: views-compare views-compare-test compare-test-run views-compare-cases

# figures of each stage, for the record of the run
$(FLOW_DIR)/run_summary.txt: $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/banned.rpt $(VIEW_FILES) $(FLOW_DIR)/cts_clocks.rpt \
		$(FLOW_DIR)/final_clocks.rpt flow/run_summary.py
	python3 flow/run_summary.py --logs $(FLOW_LOGS) --reports $(FLOW_REPORTS) --flow $(FLOW_DIR) --synth $(SYNTH_DIR) -o $@

run-summary: $(FLOW_DIR)/run_summary.txt

# floorplan and scan targets, on the placed layout
CHECK_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
CHECK_FLOORPLAN = LEF_FILES="$(CHECK_LEFS)" openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/place.def
	FLOORPLAN_DEF=$< FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|floorplan check)' $(FLOW_DIR)/check_floorplan.log; exit $$status

# the check must fail on a floorplan that misses its targets, and say why
FLOORPLAN_MISSES = 'MISS  flow setting: MAX_ROUTING_LAYER met5' 'MISS  north row: .* orientation MX \(target R0\)' \
	'MISS  south row: channel 50.2 um' 'MISS  ring: u_ring.u_macro orientation MX \(target R0\)' \
	'MISS  ring: u_ring.u_macro and its halo in the centre band' 'MISS  ring: u_ring.u_macro is 389.9 um from the west core edge' \
	'MISS  ring: -10.7 um clear between .* south row' 'MISS  halos: 1 standard cells' 'MISS  outline: .* aspect 1.557' \
	'MISS  pins: .*clk \(east, not west\)' 'MISS  pins: west and east ports inside the centre band.*handoff_valid' \
	'MISS  pins: sample ports below .*sample_i\[0\] \(y 1049.7, not below the ring\)' 'MISS  pins: register port .*reg_ack' \
	'MISS  wires: 2 of 2 routed signal nets above met4' \
	'MISS  scan: 1 flip-flops without scan' 'MISS  scan chain 0: 0 flip-flops' '^floorplan check: .* misses$$'

check-floorplan-test: $(SRAM_LEFS)
	@mkdir -p $(BUILD)
	@FLOORPLAN_DEF=tests/cases/floorplan/bad_place.def FLOW_CONFIG=tests/cases/floorplan/bad_config.mk \
		$(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_test.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "check-floorplan-test: exit $$status, 1 expected"; exit 1; }; \
	for miss in $(FLOORPLAN_MISSES); do \
		grep -qE "$$miss" $(BUILD)/check_floorplan_test.log || { echo "check-floorplan-test: no line $$miss"; exit 1; }; \
	done; \
	echo "check-floorplan-test: the bad floorplan fails, as it must: $$(grep -c '^MISS' $(BUILD)/check_floorplan_test.log) misses"

# The floorplan hook must stop on SRAM rows wider than the core. Six lanes put the held and code
# memories and three banks in the south row, which the core at the flow's utilization and aspect
# ratio can't hold.
FIT_SETTINGS = $(shell sed -n 's/^export \(FLOORPLAN_[A-Z]*\|MACRO_[A-Z]*\|RING_WEST_GAP\) = \([0-9.]*\)$$/\1=\2/p' flow/config.mk) \
	$(shell sed -n 's/^export \(PLACE_SITE\) = \(.*\)$$/\1=\2/p' $(PLATFORM_DIR)/config.mk)

floorplan-fit-test: $(SRAM_LEFS)
	@mkdir -p $(BUILD)/floorplan_fit_test
	@env $(FIT_SETTINGS) FLOW_HOOKS=$(abspath flow) REPORTS_DIR=$(BUILD)/floorplan_fit_test LEF_FILES="$(CHECK_LEFS)" NETLIST=tests/cases/floorplan/six_lanes.v \
		$(LAYOUT_RUN) scripts/floorplan_fit.tcl > $(BUILD)/floorplan_fit_test.log 2>&1; \
	status=$$?; test $$status -ne 0 || { echo "floorplan-fit-test: exit 0, a failure expected"; exit 1; }; \
	grep -q 'FLW-0910.* south SRAM row' $(BUILD)/floorplan_fit_test.log \
		|| { echo "floorplan-fit-test: exit $$status without FLW-0910 for the south row"; tail -5 $(BUILD)/floorplan_fit_test.log; exit 1; }; \
	echo "floorplan-fit-test: six lanes are refused, as they must: $$(grep -o 'south SRAM row.*' $(BUILD)/floorplan_fit_test.log | head -1)"

# The derivative's checks must fail on its own layouts built wrong. With the ring heading the north
# row (the arrangement that was compared and not taken) the floorplan check must refuse the rows, and
# with the outline sized from the five-lane block's cell area of 310,574 um2 the utilization check
# and the floorplan check must refuse the outline. Run them as make acq4-arrangement-test and make
# acq4-outline-test: at five lanes the other arrangement is the rule's.
ARRANGEMENT_MISSES = 'MISS  ring: u_ring.u_macro and its halo in the centre band' \
	'MISS  north row: g_bank.*3.*u_bank.u_macro orientation MX \(target R0\)' '^floorplan check: .* misses$$'

arrangement-test:
	$(MAKE) --no-print-directory place FLOW_DIR=$(BUILD)/arrangement_test SRAM_ARRANGEMENT=ring_north \
		> $(BUILD)/arrangement_test.log 2>&1 || { tail -5 $(BUILD)/arrangement_test.log; exit 1; }
	@FLOORPLAN_DEF=$(BUILD)/arrangement_test/place.def FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) \
		> $(BUILD)/arrangement_test/check_floorplan.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "arrangement-test: exit $$status, 1 expected"; exit 1; }; \
	for miss in $(ARRANGEMENT_MISSES); do \
		grep -qE "$$miss" $(BUILD)/arrangement_test/check_floorplan.log || { echo "arrangement-test: no line $$miss"; exit 1; }; \
	done; \
	echo "arrangement-test: the ring in the north row fails, as it must: $$(grep -c '^MISS' $(BUILD)/arrangement_test/check_floorplan.log) misses"

FIVE_LANE_OUTLINE = 310574

outline-test:
	$(MAKE) --no-print-directory place FLOW_DIR=$(BUILD)/outline_test OUTLINE_CELL_AREA=$(FIVE_LANE_OUTLINE) \
		> $(BUILD)/outline_test.log 2>&1 || { tail -5 $(BUILD)/outline_test.log; exit 1; }
	@! $(CHECK_UTILIZATION) -- $(BUILD)/outline_test/floorplan.def > $(BUILD)/outline_test/utilization.log 2>&1 \
		|| { echo "outline-test: the utilization check passes"; exit 1; }
	@FLOORPLAN_DEF=$(BUILD)/outline_test/place.def FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) \
		> $(BUILD)/outline_test/check_floorplan.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "outline-test: floorplan check exit $$status, 1 expected"; exit 1; }; \
	grep -q '^MISS  utilization:' $(BUILD)/outline_test/check_floorplan.log || { echo "outline-test: no utilization miss"; exit 1; }
	@echo "outline-test: the five-lane outline fails both checks, as it must: $$(grep '^MISS' $(BUILD)/outline_test/utilization.log) / \
		$$(grep -o '^MISS  utilization: .*% of the core' $(BUILD)/outline_test/check_floorplan.log)"

# CI: the flow through placement, its checks, and the placed netlist proved against the RTL
CI_SDC = constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
CHECK_LAYOUT = LIB_FILES="$(SS_LIBS)" REPORT_DIR=$(FLOW_DIR) $(LAYOUT_RUN) scripts/check_layout.tcl

# the layout once, then the constraints of each mode
check-layout: $(FLOW_DIR)/place.def
	@status=0; \
	for sdc in layout $(CI_SDC); do \
		log=$(FLOW_DIR)/check_layout_$$(basename $$sdc .sdc).log; \
		LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb SDC_FILE=$${sdc%layout} $(CHECK_LAYOUT) > $$log 2>&1 || status=1; \
		grep -E '^(ok|FAIL|      |layout check)' $$log || { echo "check-layout: no result in $$log"; status=1; }; \
	done; \
	exit $$status

$(FLOW_DIR)/eqcheck.log: $(FLOW_DIR)/place.def
	$(EQCHECK_RUN) $(FLOW_DIR)/eqcheck $(FLOW_RESULTS)/3_place.odb "$(LANES)" $(RTL_FILES) > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

eqcheck: $(FLOW_DIR)/eqcheck.log

ci-flow: check-layout check-floorplan eqcheck reset-crossings

# each failure that ci-flow looks for, on an input that has it
LAYOUT_FAILURES = tests/cases/ci_flow/unmatched_port.sdc:'FAIL  .*constraint matches nothing: get_ports scan_enable' \
	tests/cases/ci_flow/unconstrained_output.sdc:'FAIL  .*unconstrained endpoints' \
	tests/cases/ci_flow/bad_macros.def:'FAIL  macro g_bank.0..u_bank.u_macro .* outside the core' \
	tests/cases/ci_flow/bad_macros.def:'FAIL  macro g_bank.1..u_bank.u_macro overlaps g_bank.2..u_bank.u_macro' \
	tests/cases/ci_flow/bad_macros.def:'FAIL  macro u_held.u_macro .* off the manufacturing grid' \
	tests/cases/ci_flow/bad_macros.def:'FAIL  1 supply pins unconnected, first u_capture.count_q/VPWR'

ci-flow-test: $(FLOW_DIR)/place.def $(SRAM_LEFS)
	@for case in $(LAYOUT_FAILURES); do \
		input=$${case%%:*}; wanted=$${case#*:}; log=$(BUILD)/ci_flow_test_$$(basename $$input).log; \
		if [ $${input##*.} = sdc ]; then \
			LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb SDC_FILE=$$input $(CHECK_LAYOUT) > $$log 2>&1; \
		else \
			LAYOUT_DEF=$$input LEF_FILES="$(CHECK_LEFS)" $(CHECK_LAYOUT) > $$log 2>&1; \
		fi; \
		status=$$?; test $$status -eq 1 || { echo "ci-flow-test: $$input exits $$status, 1 expected"; exit 1; }; \
		grep -qE "$$wanted" $$log || { echo "ci-flow-test: $$input has no line $$wanted"; exit 1; }; \
		echo "ci-flow-test: $$input fails, as it must: $$(grep -E "$$wanted" $$log | head -1)"; \
	done

# the proof must fail on a placed netlist with one gate changed
eqcheck-test: $(FLOW_DIR)/place.def
	@NETLIST_EDIT=$(abspath tests/cases/ci_flow/swap_gate.tcl) $(EQCHECK_RUN) $(FLOW_DIR)/eqcheck_test \
		$(FLOW_RESULTS)/3_place.odb "$(LANES)" $(RTL_FILES) > $(BUILD)/eqcheck_test.log 2>&1; \
	status=$$?; test $$status -eq 1 || { echo "eqcheck-test: exit $$status, 1 expected"; exit 1; }; \
	echo "eqcheck-test: the changed netlist fails, as it must: $$(grep -m1 swapped $(FLOW_DIR)/eqcheck_test/netlist.log)"

# The first placement with spares, before anything is routed: the sign-off command's early checks
# and its equivalence and structure checks on the placed netlist, and the scan shift simulation
# through every chain with the spare flip-flops in them.
SPARES_CHECK = $(BUILD)/spares_check

spares-check: $(FLOW_DIR)/place.def $(SRAM_MODELS)
	rm -rf $(SPARES_CHECK)
	mkdir -p $(SPARES_CHECK)/layout
	cp $(FLOW_DIR)/place.def $(SPARES_CHECK)/layout/final.def
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb NETLIST=$(SPARES_CHECK)/place.v $(LAYOUT_RUN) flow/placed_netlist.tcl \
		> $(SPARES_CHECK)/netlist.log 2>&1 || { tail -5 $(SPARES_CHECK)/netlist.log; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def --out $(SPARES_CHECK)/early > $(SPARES_CHECK)/early.log 2>&1 || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(SPARES_CHECK)/layout --only equiv,structure --out $(SPARES_CHECK)/logic \
		> $(SPARES_CHECK)/logic.log 2>&1 || status=1; \
	tail -2 $(SPARES_CHECK)/early.log $(SPARES_CHECK)/logic.log; \
	exit $$status
	$(call scan_run,$(SPARES_CHECK)/place.v,$(SPARES_CHECK)/scan)
	@cat $(SPARES_CHECK)/scan/chains.log
	@grep -E 'SCAN SIM' $(SPARES_CHECK)/scan/sim.log || tail -5 $(SPARES_CHECK)/scan/sim.log
	@test "$$(cat $(SPARES_CHECK)/scan/chains.status)$$(cat $(SPARES_CHECK)/scan/sim.status)" = 00 \
		&& grep -qx 'SCAN SIM PASS' $(SPARES_CHECK)/scan/sim.log

.PHONY: spares-check

# pictures of the placed and the routed layout
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.def flow/picture.tcl
	LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

$(FLOW_DIR)/route.png: $(FLOW_DIR)/route.def flow/picture.tcl
	LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=1 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/route_picture.log; exit 1; }

picture: $(FLOW_DIR)/place.png
route-picture: $(FLOW_DIR)/route.png

.PHONY: transport endpoints all synth kit late-kit-list late-kit late-kit-test late-kit-list-test reset-crossings reset-crossings-test floorplan place cts grt route final gds banned run-summary views \
	check-floorplan check-floorplan-test floorplan-fit-test arrangement-test outline-test check-layout eqcheck eqcheck-test ci-flow ci-flow-test picture route-picture FORCE
FORCE:

# testbench runs
include tools/sim.mk
include eco/eco.mk
include tools/checks.mk
include tools/power.mk

# the product's own checks on its two databases
checks-product: gds views eco
	@status=0; \
	$(MAKE) --no-print-directory checks check-floorplan xcheck eco-banned-test checks-eco || status=1; \
	$(MAKE) --no-print-directory reset-crossings reset-crossings-test late-kit-list-test port-check-capture-test || status=1; \
	$(MAKE) --no-print-directory views-compare eco-views-compare views-compare-test || status=1; \
	exit $$status

# Both products: their layouts, ECOs and revision B side by side after the shared kit views, then the
# six sign-off runs, two at a time, beside the own checks of one product after the other.
layouts:
	$(MAKE) --no-print-directory kit $(KIT_LYT) $(LATE_KIT_FILES)
	@status=0; \
	$(MAKE) --no-print-directory PRODUCT=bodensee_acq gds views eco > $(SHARED_BUILD)/layout_bodensee_acq.log 2>&1 & five=$$!; \
	$(MAKE) --no-print-directory PRODUCT=bodensee_acq4 gds views eco > $(SHARED_BUILD)/layout_bodensee_acq4.log 2>&1 & four=$$!; \
	wait $$five || { status=1; tail -20 $(SHARED_BUILD)/layout_bodensee_acq.log; }; \
	wait $$four || { status=1; tail -20 $(SHARED_BUILD)/layout_bodensee_acq4.log; }; \
	exit $$status

SIGNOFF_LEVELS = signoff/bodensee_acq.toml:base:$(SHARED_BUILD)/revb/design.json \
	signoff/bodensee_acq.toml:eco:$(SHARED_BUILD)/revb/design.json \
	signoff/bodensee_acq4.toml:base:$(SHARED_BUILD)/bodensee_acq4/revb/design.json \
	signoff/bodensee_acq4.toml:eco:$(SHARED_BUILD)/bodensee_acq4/revb/design.json

signoff: layouts
	@status=0; \
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_levels.sh $(SHARED_BUILD)/signoff_logs $(SIGNOFF_LEVELS) \
		> $(SHARED_BUILD)/signoff_levels.log 2>&1 & levels=$$!; \
	$(MAKE) --no-print-directory PRODUCT=bodensee_acq checks-product || status=1; \
	$(MAKE) --no-print-directory PRODUCT=bodensee_acq4 checks-product || status=1; \
	wait $$levels || status=1; \
	cat $(SHARED_BUILD)/signoff_levels.log; \
	exit $$status

ci:
	bash scripts/ci.sh

.PHONY: signoff checks-product layouts layout-picture ci

# the small picture of each product's routed layout that the README shows
LAYOUT_PICTURE = runs/$(if $(filter bodensee_acq4,$(PRODUCT)),layout4,layout).png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(FLOW_DIR)/final.def flow/picture.tcl
	LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=1 PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1 || { tail -5 $(FLOW_DIR)/readme_picture.log; exit 1; }

# pictures of the routed layout with the spare groups marked (grid yellow, cluster red)
SPARES_PICTURE = runs/$(if $(filter bodensee_acq4,$(PRODUCT)),spares4,spares).png

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(FLOW_DIR)/final.def flow/picture.tcl scripts/mark_picture.py
	LEF_FILES="$(CHECK_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/spares_plain.png PICTURE_WIDTH=1200 PICTURE_DIE=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/spares_picture.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/spares_picture.log; exit 1; }
	python3 scripts/mark_picture.py $(FLOW_DIR)/spares_plain.png --def $< --mark '^spare_g:yellow' --mark '^spare_c:red' -o $@

.PHONY: spares-picture

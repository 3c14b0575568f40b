# needs the layout, kit and late kit variables and the content_stamp and clock_report macros of the top Makefile

ECO_DIR = $(BUILD)/eco
ECO_START = $(ECO_DIR)/start
ECO_RESULTS = $(FLOW_DIR)/results/sky130hd/$(TOP)/eco
ECO_LOGS = $(FLOW_DIR)/logs/sky130hd/$(TOP)/eco
LATE_KIT_RULES = $(foreach corner,min nom max,$(LATE_KIT_DIR)/rules.openrcx.sky130A.$(corner).calibre)
LATE_KIT_FILES = $(LATE_KIT_DIR)/setRC.tcl $(LATE_KIT_DIR)/banned.txt $(LATE_KIT_RULES)

$(LATE_KIT_FILES) &: flow/late_kit.py flow/late_kit_banned.py flow/late_kit_banned.txt
	$(MAKE) --no-print-directory late-kit

ECO_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_DIR)/final.def $(LATE_KIT_FILES) $(KIT_VIEWS) $(wildcard constraints/*.sdc) \
	eco/eco.tcl flow/pre_global_route.tcl flow/post_detail_route.tcl flow/padding.tcl tools/tools.mk tools/net_layers.tcl

$(ECO_DIR)/inputs.sha256: $(FLOW_DIR)/final.def $(LATE_KIT_FILES) FORCE
	$(call content_stamp,$(ECO_INPUTS))

# The ECO starts from copies of the closed database and DEF, which stay beside it as the start of
# its sign-off comparison.
$(ECO_DIR)/eco.def: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_START) $(ECO_DIR)/eco.*
	mkdir -p $(ECO_START)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_DIR)/final.def $(ECO_START)/
	ECO_DIR=$(ECO_DIR) ECO_START_ODB=$(ECO_START)/6_final.odb LATE_KIT_DIR=$(LATE_KIT_DIR) \
		SLOW_LIB_FILES="$(SS_LIBS)" FAST_LIB_FILES="$(FF_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=flow \
		ANTENNA_DIODE=sky130_fd_sc_hd__diode_2 REPORTS_DIR=$(ECO_DIR) $(FLOW_TOOL_VARS) \
		$(LAYOUT_RUN) eco/eco.tcl > $(ECO_DIR)/eco_run.log 2>&1 || { tail -20 $(ECO_DIR)/eco_run.log; exit 1; }
	grep -E '\[INFO ECO-' $(ECO_DIR)/eco_run.log

# no instance of a cell that the late kit bans
NONE_BANNED = grep -qx 'late_kit_banned 0'

$(ECO_DIR)/banned.rpt: $(ECO_DIR)/eco.def
	python3 flow/count_banned.py $(ECO_DIR)/$(TOP).v --banned $(LATE_KIT_DIR)/banned.txt -o $@.new
	$(NONE_BANNED) $@.new
	mv $@.new $@

# a netlist that holds banned cells must fail that check
eco-banned-test: $(LATE_KIT_FILES)
	@mkdir -p $(ECO_DIR)
	@python3 flow/count_banned.py tests/cases/banned/netlist_with_banned.v --banned $(LATE_KIT_DIR)/banned.txt -o $(ECO_DIR)/banned_test.rpt > /dev/null
	@! $(NONE_BANNED) $(ECO_DIR)/banned_test.rpt || { echo "eco-banned-test: the netlist with banned cells passes"; exit 1; }
	@echo "eco-banned-test: the netlist with banned cells fails, as it must: $$(grep '^late_kit_banned' $(ECO_DIR)/banned_test.rpt)"

# GDS merged with the SRAMs and fill as at closure, by the flow's own merge in a variant of its own
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/eco.def $(KIT_LYT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $< $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco KLAYOUT_TECH_FILE=$(abspath $(KIT_LYT)) do-gds > $(ECO_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# slack and clocks of each mode and corner at the late kit's extraction rules
$(ECO_DIR)/eco_clocks.rpt: private FLOW_RESULTS = $(ECO_DIR)
$(ECO_DIR)/eco_clocks.rpt: private SS_RC_RULES = $(LATE_KIT_DIR)/rules.openrcx.sky130A.max.calibre
$(ECO_DIR)/eco_clocks.rpt: private FF_RC_RULES = $(LATE_KIT_DIR)/rules.openrcx.sky130A.min.calibre
$(ECO_DIR)/eco_clocks.rpt: $(ECO_DIR)/eco.def scripts/clock_report.tcl
	$(call clock_report,eco,$@,$$rules)

# hand-off views of the ECO, timed at the late kit's extraction rules from the closed layout's constraints
ECO_VIEWS = $(ECO_DIR)/views
ECO_VIEW_FILES = $(ECO_VIEWS)/$(TOP).gds $(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP).sdc \
	$(addprefix $(ECO_VIEWS)/,$(VIEW_MODELS))

$(addprefix $(ECO_VIEWS)/,$(VIEW_MODELS)) &: $(ECO_DIR)/eco.def $(VIEW_SCRIPTS)
	$(call timing_views,$(ECO_DIR)/eco.odb,$(ECO_VIEWS),$(LATE_KIT_DIR)/rules.openrcx.sky130A.max.calibre,$(LATE_KIT_DIR)/rules.openrcx.sky130A.min.calibre,$(ECO_START)/6_final.sdc)

$(ECO_VIEWS)/$(TOP).lef: $(ECO_DIR)/eco.def flow/abstract.tcl
	mkdir -p $(ECO_VIEWS)
	LAYOUT_ODB=$(ECO_DIR)/eco.odb LAYOUT_LEF=$@ $(LAYOUT_RUN) flow/abstract.tcl > $(ECO_VIEWS)/abstract.log 2>&1 \
		|| { tail -5 $(ECO_VIEWS)/abstract.log; exit 1; }

$(ECO_VIEWS)/$(TOP).gds: $(ECO_DIR)/$(TOP).gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP).sdc &: $(ECO_DIR)/eco.def
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/$(TOP).v $(ECO_VIEWS)/$(TOP).v
	cp $(ECO_START)/6_final.sdc $(ECO_VIEWS)/$(TOP).sdc

eco: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/banned.rpt $(ECO_DIR)/eco_clocks.rpt $(ECO_VIEW_FILES)

eco-signoff: eco
	signoff run signoff/bodensee_acq.toml -D variant=eco --out $(BUILD)/signoff_eco

.PHONY: eco eco-banned-test eco-signoff

# the hand-off timing models against the flat timing (see views-compare)
eco-views-compare: $(ECO_VIEW_FILES) $(COMPARE_SCRIPTS)
	$(call compare_views,$(ECO_DIR)/eco.odb,$(ECO_VIEWS),$(PRODUCT)-eco)

.PHONY: eco-views-compare

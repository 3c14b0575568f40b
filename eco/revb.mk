# Revision B: the frozen sources are copied and patched for each product, and the copy gets its own
# design file. Needs the product, synthesis and content_stamp variables of the top Makefile.

REVB_DIR = $(BUILD)/revb
REVB_SRC = $(REVB_DIR)/src
REVB_DESIGN = $(REVB_DIR)/design.json
REVB_PATCHES = $(sort $(wildcard eco/revb/*.patch))
REVB_SOURCES = $(DESIGN_FILE) $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) \
	$(shell find tests/cases -type f | sort)
REVB_INPUTS = $(REVB_SOURCES) $(REVB_PATCHES) eco/revb/bench_runs.txt eco/revb_design.py

$(REVB_DIR)/src.sha256: FORCE
	$(call content_stamp,$(REVB_INPUTS))

# the patches apply in the order of their names, each for patch -p1 from the project's root
$(REVB_DESIGN): $(REVB_DIR)/src.sha256
	rm -rf $(REVB_SRC) $@
	mkdir -p $(REVB_SRC)
	cp --parents $(REVB_SOURCES) $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
		patch -p1 -d $(REVB_SRC) --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 eco/revb_design.py $(DESIGN_FILE) --copy $(REVB_SRC) --runs eco/revb/bench_runs.txt -o $@

revb-src: $(REVB_DESIGN)

# the patched RTL's netlist, by the same synthesis script as the frozen one
REVB_SYNTH_DIR = $(REVB_DIR)/synth

revb-synth: $(REVB_DESIGN)
	$(MAKE) --no-print-directory SYNTH_DIR=$(REVB_SYNTH_DIR) \
		RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN))" synth

# the patched copy's design, bench, coverage and mutants, as CI runs them
revb-function: $(REVB_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D design=$(REVB_DESIGN) --only design,bench,coverage,mutants --out $(REVB_DIR)/function

revb-bench: $(REVB_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D design=$(REVB_DESIGN) --only design,bench --out $(REVB_DIR)/bench

.PHONY: revb-src revb-synth revb-function revb-bench

# revision B by a metal-only ECO on the eco database: the gate list of eco/revb/patch.txt mapped onto
# spares of the cluster, the patch nets read at the late kit's RC, the rewired netlist proved equal
# to the patched RTL's, then only the changed nets routed, in a folder of its own
REVB_LAYOUT = $(REVB_DIR)/layout
REVB_RTL_FILES = $(shell test -f $(REVB_DESIGN) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN))
REVB_NETLIST = $(REVB_SYNTH_DIR)/$(TOP).v
REVB_LAYOUT_INPUTS = $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(REVB_NETLIST) eco/revb/nets_$(PRODUCT).txt eco/revb/patch.txt eco/revb_map.tcl eco/revb_route.tcl eco/revb_proof_names.tcl \
	eco/revb_nets.py flow/pre_global_route.tcl $(LATE_KIT_FILES) $(KIT_VIEWS) constraints/func.sdc tools/tools.mk
REVB_RUN = REVB_DIR=$(REVB_LAYOUT) LATE_KIT_DIR=$(LATE_KIT_DIR) SLOW_LIB_FILES="$(SS_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOOKS=flow $(FLOW_TOOL_VARS) $(LAYOUT_RUN)

$(REVB_LAYOUT)/inputs.sha256: $(ECO_DIR)/eco.def revb-synth FORCE
	$(call content_stamp,$(REVB_LAYOUT_INPUTS))

$(REVB_LAYOUT)/rewired.odb: $(REVB_LAYOUT)/inputs.sha256
	rm -rf $(REVB_LAYOUT)/proof $(REVB_LAYOUT)/rewired.* $(REVB_LAYOUT)/revb.*
	REVB_START_ODB=$(ECO_DIR)/eco.odb REVB_PATCH="eco/revb/nets_$(PRODUCT).txt eco/revb/patch.txt" $(REVB_RUN) eco/revb_map.tcl \
		> $(REVB_LAYOUT)/map.log 2>&1 || { tail -20 $(REVB_LAYOUT)/map.log; exit 1; }
	grep -E '\[INFO ECO-' $(REVB_LAYOUT)/map.log

# each patch net within its driver's capacitance limit and the slew limit at ss, late RC
$(REVB_LAYOUT)/patch_nets_check.rpt: $(REVB_LAYOUT)/rewired.odb eco/revb_nets.py
	python3 eco/revb_nets.py $(REVB_LAYOUT)/patch_nets.rpt --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--slew 1.5 -o $@.new
	mv $@.new $@

# the rewired netlist against the patched RTL, before anything is routed
$(REVB_LAYOUT)/proof.log: private SYNTH_DIR = $(REVB_SYNTH_DIR)
$(REVB_LAYOUT)/proof.log: $(REVB_LAYOUT)/rewired.odb eco/revb_proof_names.tcl
	NETLIST_EDIT=$(abspath eco/revb_proof_names.tcl) REVB_REGISTERS=$(abspath $(REVB_LAYOUT))/registers.txt \
	$(EQCHECK_RUN) $(REVB_LAYOUT)/proof $(REVB_LAYOUT)/rewired.odb "$(LANES)" \
		$(REVB_RTL_FILES) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

$(REVB_LAYOUT)/revb.def: $(REVB_LAYOUT)/proof.log $(REVB_LAYOUT)/patch_nets_check.rpt
	$(REVB_RUN) eco/revb_route.tcl > $(REVB_LAYOUT)/route.log 2>&1 || { tail -20 $(REVB_LAYOUT)/route.log; exit 1; }
	grep -E '\[INFO ECO-' $(REVB_LAYOUT)/route.log

# GDS merged with the SRAMs and fill by the flow's own merge, in a variant of its own
REVB_RESULTS = $(FLOW_DIR)/results/sky130hd/$(TOP)/revb
REVB_LOGS = $(FLOW_DIR)/logs/sky130hd/$(TOP)/revb

$(REVB_LAYOUT)/$(TOP).gds: $(REVB_LAYOUT)/revb.def $(KIT_LYT)
	mkdir -p $(REVB_RESULTS) $(REVB_LOGS)
	cp $< $(REVB_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=revb KLAYOUT_TECH_FILE=$(abspath $(KIT_LYT)) do-gds > $(REVB_LAYOUT)/gds.log 2>&1 \
		|| { tail -20 $(REVB_LAYOUT)/gds.log; exit 1; }
	cp $(REVB_RESULTS)/6_final.gds $@

revb: $(REVB_LAYOUT)/$(TOP).gds $(REVB_LAYOUT)/patch_paths.rpt

.PHONY: revb

# setup of every path through the patch on the routed layout, at the late kit's rules
$(REVB_LAYOUT)/patch_paths.rpt: $(REVB_LAYOUT)/revb.def eco/revb_paths.tcl
	$(REVB_RUN) eco/revb_paths.tcl > $(REVB_LAYOUT)/paths.log 2>&1 || { tail -20 $(REVB_LAYOUT)/paths.log; exit 1; }
	tail -1 $@

# the project's own checks on revision B's database, with the patched RTL where they read RTL, and
# its sign-off figures against the eco level's
REVB_CHECKS_DIR = $(BUILD)/checks_revb
REVB_FINAL_NETLIST = $(REVB_LAYOUT)/$(TOP).v

checks-revb: $(REVB_LAYOUT)/patch_paths.rpt $(SRAM_MODELS)
	$(call scan_run,$(REVB_FINAL_NETLIST),$(REVB_CHECKS_DIR)/scan)
	@cat $(REVB_CHECKS_DIR)/scan/chains.log
	@grep -E 'SCAN SIM' $(REVB_CHECKS_DIR)/scan/sim.log || tail -5 $(REVB_CHECKS_DIR)/scan/sim.log
	@test "$$(cat $(REVB_CHECKS_DIR)/scan/chains.status)$$(cat $(REVB_CHECKS_DIR)/scan/sim.status)" = 00 \
		&& grep -qx 'SCAN SIM PASS' $(REVB_CHECKS_DIR)/scan/sim.log
	$(call latency_run,rtl,$(REVB_RTL_FILES),$(REVB_CHECKS_DIR)/latency_rtl,$(LATENCY_LIMIT))
	$(call latency_run,netlist,$(REVB_FINAL_NETLIST),$(REVB_CHECKS_DIR)/latency_netlist,$(LATENCY_LIMIT))
	@for run in rtl netlist; do \
		test "$$(cat $(REVB_CHECKS_DIR)/latency_$$run/sim.status)" = 0 \
			&& grep -qx "LATENCY PASS $$run" $(REVB_CHECKS_DIR)/latency_$$run/sim.log || exit 1; \
	done
	$(call xcheck_run,$(REVB_FINAL_NETLIST),$(REVB_CHECKS_DIR)/xcheck_netlist)
	FLOORPLAN_DEF=$(REVB_LAYOUT)/revb.def FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) > $(REVB_LAYOUT)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|floorplan check)' $(REVB_LAYOUT)/check_floorplan.log; exit $$status
	python3 flow/count_banned.py $(REVB_FINAL_NETLIST) --banned $(LATE_KIT_DIR)/banned.txt -o $(REVB_LAYOUT)/banned.rpt
	grep -x 'late_kit_banned 0' $(REVB_LAYOUT)/banned.rpt

revb-compare: $(REVB_LAYOUT)/patch_paths.rpt
	python3 eco/revb_compare.py --eco $(SHARED_BUILD)/signoff/$(PRODUCT)-eco/report.json \
		--revb $(SHARED_BUILD)/signoff/$(PRODUCT)-revb/report.json --paths $<

.PHONY: checks-revb revb-compare

# hand-off views of revision B, timed at the late kit's extraction rules as the ECO's are
REVB_VIEWS = $(REVB_LAYOUT)/views
REVB_VIEW_FILES = $(REVB_VIEWS)/$(TOP).gds $(REVB_VIEWS)/$(TOP).lef $(REVB_VIEWS)/$(TOP).v $(REVB_VIEWS)/$(TOP).sdc \
	$(addprefix $(REVB_VIEWS)/,$(VIEW_MODELS))

$(addprefix $(REVB_VIEWS)/,$(VIEW_MODELS)) &: $(REVB_LAYOUT)/revb.def $(VIEW_SCRIPTS)
	$(call timing_views,$(REVB_LAYOUT)/revb.odb,$(REVB_VIEWS),$(LATE_KIT_DIR)/rules.openrcx.sky130A.max.calibre,$(LATE_KIT_DIR)/rules.openrcx.sky130A.min.calibre,$(ECO_START)/6_final.sdc)

$(REVB_VIEWS)/$(TOP).lef: $(REVB_LAYOUT)/revb.def flow/abstract.tcl
	mkdir -p $(REVB_VIEWS)
	LAYOUT_ODB=$(REVB_LAYOUT)/revb.odb LAYOUT_LEF=$@ $(LAYOUT_RUN) flow/abstract.tcl > $(REVB_VIEWS)/abstract.log 2>&1 \
		|| { tail -5 $(REVB_VIEWS)/abstract.log; exit 1; }

$(REVB_VIEWS)/$(TOP).gds: $(REVB_LAYOUT)/$(TOP).gds
	mkdir -p $(REVB_VIEWS)
	cp $< $@

$(REVB_VIEWS)/$(TOP).v $(REVB_VIEWS)/$(TOP).sdc &: $(REVB_LAYOUT)/revb.def
	mkdir -p $(REVB_VIEWS)
	cp $(REVB_LAYOUT)/$(TOP).v $(REVB_VIEWS)/$(TOP).v
	cp $(ECO_START)/6_final.sdc $(REVB_VIEWS)/$(TOP).sdc

revb-views: $(REVB_VIEW_FILES)

.PHONY: revb-views

# the patched RTL's netlist proved equal to the patched RTL, as CI runs it
$(REVB_SYNTH_DIR)/proof.log: private SYNTH_DIR = $(REVB_SYNTH_DIR)
$(REVB_SYNTH_DIR)/proof.log: revb-synth
	SYNTH_NETLIST=$(REVB_NETLIST) LAYOUT_DB=$(REVB_SYNTH_DIR)/netlist.odb $(LAYOUT_RUN) flow/netlist_db.tcl \
		> $(REVB_SYNTH_DIR)/netlist_db.log 2>&1 || { tail -5 $(REVB_SYNTH_DIR)/netlist_db.log; exit 1; }
	$(EQCHECK_RUN) $(REVB_SYNTH_DIR)/proof $(REVB_SYNTH_DIR)/netlist.odb "$(LANES)" $(REVB_RTL_FILES) > $@.new 2>&1 \
		|| { tail -20 $@.new; exit 1; }
	mv $@.new $@
	tail -3 $@

revb-synth-proof: $(REVB_SYNTH_DIR)/proof.log

.PHONY: revb-synth-proof

# the patch-net check on a net over its limits, and the comparison on a revb level that loses 70 ps
# against eco with a patch path of 0.812 ns, must fail
revb-checks-test:
	@! python3 eco/revb_nets.py tests/cases/revb/patch_nets_over.rpt --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--slew 1.5 -o $(BUILD)/revb_nets_test.rpt > /dev/null || { echo "revb-checks-test: the net over its limits passes"; exit 1; }
	@grep -q '^MISS revb_read_status' $(BUILD)/revb_nets_test.rpt || { echo "revb-checks-test: the net over its limits is not named"; exit 1; }
	@! python3 eco/revb_compare.py --eco tests/cases/revb/eco_report.json --revb tests/cases/revb/revb_report.json \
		--paths tests/cases/revb/patch_paths_short.rpt > $(BUILD)/revb_compare_test.log || { echo "revb-checks-test: the comparison passes"; exit 1; }
	@test "$$(grep -c '^MISS' $(BUILD)/revb_compare_test.log)" = 2 || { echo "revb-checks-test: not both misses found"; exit 1; }
	@echo "revb-checks-test: the net over its limits and the comparison's two misses fail, as they must"

.PHONY: revb-checks-test

# the hand-off timing models against the flat timing (see views-compare)
revb-views-compare: $(REVB_VIEW_FILES) $(COMPARE_SCRIPTS)
	$(call compare_views,$(REVB_LAYOUT)/revb.odb,$(REVB_VIEWS),$(PRODUCT)-revb)

.PHONY: revb-views-compare

# the project's own checks of what sign-off does not measure, included by the top Makefile
# needs FLOW_DIR, FLOW_RESULTS, FLOW_REPORTS, CHECK_LEFS, SRAM_LEFS and RTL_FILES from the top Makefile and
# CELL_MODELS and SRAM_MODELS from sim.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_THREADS = 4
CHECK_SIM = poppy sim --threads $(CHECK_THREADS)
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
STITCH_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
GATE_MODELS = -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(CELL_MODELS) $(SRAM_MODELS)
MONITOR_FILES = tb/checks/sram_watch.sv tb/checks/sram_port_monitor.sv

LATENCY_LIMIT = 9
LATENCY_CASE = workload
UTILIZATION_TARGET = 46
UTILIZATION_TOLERANCE = 0.5

# scan shift
# $(1) netlist, $(2) folder, where the trace and the simulation each leave their exit status
define scan_run
	@mkdir -p $(2)
	@python3 scripts/check_scan_chains.py $(1) --report $(STITCH_REPORT) --plusargs $(2)/chains.args \
		> $(2)/chains.log 2>&1; echo $$? > $(2)/chains.status
	@printf '%s\n' $(GATE_MODELS) $(1) $(MONITOR_FILES) tb/checks/scan_shift_tb.sv > $(2)/files.f
	@$(CHECK_SIM) -f $(2)/files.f --top scan_shift_tb $$(cat $(2)/chains.args 2> /dev/null) \
		> $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
endef

scan-sim: $(FLOW_DIR)/final.def $(SRAM_MODELS)
	$(call scan_run,$(FINAL_NETLIST),$(CHECKS_DIR)/scan)
	@cat $(CHECKS_DIR)/scan/chains.log
	@grep -E '^(chain |macros |ERROR)|SCAN SIM' $(CHECKS_DIR)/scan/sim.log | head -40 || tail -5 $(CHECKS_DIR)/scan/sim.log
	@test "$$(cat $(CHECKS_DIR)/scan/chains.status)$$(cat $(CHECKS_DIR)/scan/sim.status)" = 00 \
		&& grep -qx 'SCAN SIM PASS' $(CHECKS_DIR)/scan/sim.log

# a copy of the netlist with the scan inputs of two flip-flops swapped must fail the trace and the simulation
SCAN_SWAPPED = 100 500

scan-sim-test: $(FLOW_DIR)/final.def $(SRAM_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_swapped
	@set -- $$(grep -o '\.SCD([A-Za-z0-9_]*)' $(FINAL_NETLIST) | sed -n '$(word 1,$(SCAN_SWAPPED))p;$(word 2,$(SCAN_SWAPPED))p' \
		| sed 's/^\.SCD(\(.*\))$$/\1/'); \
	test $$# -eq 2 || { echo "scan-sim-test: fewer than $(word 2,$(SCAN_SWAPPED)) SCD connections found"; exit 1; }; \
	printf 's/\\.SCD(%s)/.SCD(swapped_scd)/\ns/\\.SCD(%s)/.SCD(%s)/\ns/\\.SCD(swapped_scd)/.SCD(%s)/\n' \
		$$1 $$2 $$1 $$2 > $(CHECKS_DIR)/scan_swapped/swap.sed; \
	echo "scan-sim-test: SCD connections $$1 and $$2 swapped"
	@sed -f $(CHECKS_DIR)/scan_swapped/swap.sed $(FINAL_NETLIST) > $(CHECKS_DIR)/scan_swapped/netlist.v
	@test $$(diff $(FINAL_NETLIST) $(CHECKS_DIR)/scan_swapped/netlist.v | grep -c '^>') -eq 2
	$(call scan_run,$(CHECKS_DIR)/scan_swapped/netlist.v,$(CHECKS_DIR)/scan_swapped)
	@grep -E '^MISS' $(CHECKS_DIR)/scan_swapped/chains.log
	@grep -E '^chain |SCAN SIM' $(CHECKS_DIR)/scan_swapped/sim.log
	@test "$$(cat $(CHECKS_DIR)/scan_swapped/chains.status)" = 1 || { echo "scan-sim-test: the trace passes"; exit 1; }
	@test "$$(cat $(CHECKS_DIR)/scan_swapped/sim.status)" != 0 && grep -q 'SCAN SIM FAIL' $(CHECKS_DIR)/scan_swapped/sim.log \
		|| { echo "scan-sim-test: the simulation passes"; exit 1; }
	@echo "scan-sim-test: the swapped chains fail the trace and the simulation, as they must"

# handoff latency
# $(1) label, $(2) design files, $(3) folder, $(4) limit
define latency_run
	@mkdir -p $(3)
	@printf '%s\n' $(GATE_MODELS) $(2) $(MONITOR_FILES) tb/checks/handoff_latency_tb.sv > $(3)/files.f
	@$(CHECK_SIM) -f $(3)/files.f --top handoff_latency_tb +label=$(1) +limit=$(4) +case=$(LATENCY_CASE) \
		> $(3)/sim.log 2>&1; echo $$? > $(3)/sim.status
	@grep -E '^(last detector|ERROR|$(1): latency)|LATENCY' $(3)/sim.log || tail -5 $(3)/sim.log
endef

latency-check: $(FLOW_DIR)/final.def $(SRAM_MODELS)
	$(call latency_run,rtl,$(RTL_FILES),$(CHECKS_DIR)/latency_rtl,$(LATENCY_LIMIT))
	$(call latency_run,netlist,$(FINAL_NETLIST),$(CHECKS_DIR)/latency_netlist,$(LATENCY_LIMIT))
	@for run in rtl netlist; do \
		test "$$(cat $(CHECKS_DIR)/latency_$$run/sim.status)" = 0 \
			&& grep -qx "LATENCY PASS $$run" $(CHECKS_DIR)/latency_$$run/sim.log || exit 1; \
	done

# a copy of the RTL that raises handoff_valid two cycles late must fail
latency-check-test: $(SRAM_MODELS)
	@rm -rf $(CHECKS_DIR)/latency_delayed
	@mkdir -p $(CHECKS_DIR)/latency_delayed/rtl
	@cp $(RTL_FILES) $(CHECKS_DIR)/latency_delayed/rtl/
	@patch -s -d $(CHECKS_DIR)/latency_delayed -p1 < tests/cases/latency/delayed_handoff.patch
	$(call latency_run,delayed,$(addprefix $(CHECKS_DIR)/latency_delayed/rtl/,$(notdir $(RTL_FILES))),$(CHECKS_DIR)/latency_delayed,$(LATENCY_LIMIT))
	@test "$$(cat $(CHECKS_DIR)/latency_delayed/sim.status)" != 0 && grep -q '^delayed: latency [0-9]* cycles' \
		$(CHECKS_DIR)/latency_delayed/sim.log || { echo "latency-check-test: the delayed copy passes"; exit 1; }
	@echo "latency-check-test: the delayed copy fails, as it must"

# starting utilization of the floorplan
CHECK_UTILIZATION = python3 scripts/check_utilization.py --lef $(CHECK_LEFS) \
	--target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

utilization-check: $(FLOW_DIR)/floorplan.def $(SRAM_LEFS)
	@$(CHECK_UTILIZATION) -- $<

utilization-check-test: $(SRAM_LEFS)
	@$(CHECK_UTILIZATION) -- tests/cases/utilization/on_target.def \
		|| { echo "utilization-check-test: on_target.def fails"; exit 1; }
	@! $(CHECK_UTILIZATION) -- tests/cases/utilization/wide_core.def \
		|| { echo "utilization-check-test: wide_core.def passes"; exit 1; }
	@echo "utilization-check-test: wide_core.def fails and on_target.def passes, as they must"

# banned cells at each stage
banned-check: $(FLOW_DIR)/banned.rpt
	@python3 scripts/check_banned.py $<

banned-check-test:
	@! python3 scripts/check_banned.py tests/cases/banned/hold_repair.rpt \
		|| { echo "banned-check-test: hold_repair.rpt passes"; exit 1; }
	@echo "banned-check-test: hold_repair.rpt fails, as it must"

# four-state run of a netlist from reset, with no control output unknown
define xcheck_run
	@mkdir -p $(2)
	@printf '%s\n' $(GATE_MODELS) $(1) tb/xcheck_tb.sv > $(2)/files.f
	@$(CHECK_SIM) -f $(2)/files.f --top xcheck_tb > $(2)/sim.log 2>&1; echo $$? > $(2)/sim.status
	@grep -E 'XCHECK|ERROR' $(2)/sim.log | tail -3 || tail -5 $(2)/sim.log
	@test "$$(cat $(2)/sim.status)" = 0 && grep -q 'XCHECK PASS' $(2)/sim.log
endef

xcheck-netlist: $(FLOW_DIR)/final.def $(SRAM_MODELS)
	$(call xcheck_run,$(FINAL_NETLIST),$(CHECKS_DIR)/xcheck_netlist)

checks: scan-sim latency-check utilization-check banned-check xcheck-netlist
checks-test: scan-sim-test latency-check-test utilization-check-test banned-check-test

# the same checks on the ECO's database, but the starting utilization, which is the floorplan's and
# stays as the ECO keeps the outline and every macro
ECO_CHECKS = FINAL_NETLIST=$(abspath $(ECO_DIR))/$(TOP).v CHECKS_DIR=$(BUILD)/checks_eco

checks-eco: $(ECO_DIR)/banned.rpt $(SRAM_MODELS)
	$(MAKE) --no-print-directory scan-sim latency-check xcheck-netlist $(ECO_CHECKS)
	FLOORPLAN_DEF=$(ECO_DIR)/eco.def FLOW_CONFIG=$(FLOW_CONFIG) $(CHECK_FLOORPLAN) > $(ECO_DIR)/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(ok|MISS|floorplan check)' $(ECO_DIR)/check_floorplan.log; exit $$status
	grep -x 'late_kit_banned 0' $(ECO_DIR)/banned.rpt

.PHONY: scan-sim scan-sim-test latency-check latency-check-test utilization-check utilization-check-test \
	banned-check banned-check-test checks checks-test xcheck-netlist checks-eco

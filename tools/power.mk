# power report of a layout stage in the workload, included by the top Makefile
# needs BUILD, FLOW_DIR, PLATFORM_DIR, CELL_LIB_DIR, SRAM_DIR, SRAMS, SRAM_LEFS, RC_RULES_DIR, LAYOUT_EXE and
# content_stamp from the top Makefile, BENCH_* and CELL_VERILOG from sim.mk and GATE_MODELS from checks.mk

POWER_LAYOUT ?= $(FLOW_DIR)
POWER_STAGE ?= final
POWER_DIR ?= $(BUILD)/power/$(POWER_STAGE)
POWER_DEF = $(POWER_LAYOUT)/$(POWER_STAGE).def
POWER_THREADS = 4
POWER_MACRO_MW = 5
POWER_MISSING_PCT = 1
POWER_EDIT ?=
# mean slew at the clock sinks of release 1.0's tree at tt, set at placement, which has no tree
POWER_PLACE_CLOCK_SLEW = 0.09

POWER_SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
POWER_RUN = LEF_FILES="$(CHECK_LEFS)" POWER_DEF=$(POWER_DEF) POWER_STAGE=$(POWER_STAGE) \
	$(LAYOUT_EXE) -exit -no_splash -threads $(POWER_THREADS) scripts/power_report.tcl

# Verilator 5.046 stops with an internal error (V3Localize) when it traces a netlist whose clock comes
# from the testbench's clock loop, a forever loop in a fork: after gate optimization its trace stage
# sets the loop's activity flags outside any function. The power bench therefore drives clk from a
# loop of its own, on a copy of the testbench with that loop taken out, so the build keeps every
# optimization. poppy's verilate front end takes the testbench as it is, but its run had not finished
# after 52 minutes, where this one takes 10.
POWER_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS) \
	--x-initial unique --x-assign unique --trace-saif --trace-underscore
POWER_CLOCK_LOOP = forever \#(period_ns / 2.0) clk = ~clk;

$(POWER_DIR)/inputs.sha256: FORCE
	@test -f $(POWER_DEF) || { echo "power: no $(POWER_DEF)"; exit 1; }
	$(call content_stamp,$(POWER_DEF) $(POWER_EDIT),$(abspath $(POWER_DEF)))

$(POWER_DIR)/netlist.v: $(POWER_DIR)/inputs.sha256 $(SRAM_LEFS)
	POWER_NETLIST=$@ POWER_NETLIST_EDIT=$(POWER_EDIT) $(POWER_RUN) > $(POWER_DIR)/netlist.log 2>&1 \
		|| { tail -5 $(POWER_DIR)/netlist.log; exit 1; }

# the workload, traced from the top of the netlist into a SAIF file
$(POWER_DIR)/bench/bodensee_acq_tb.sv: $(REVB_SRC)/tb/bodensee_acq_tb.sv
	@mkdir -p $(@D)
	@test "$$(grep -cF '$(POWER_CLOCK_LOOP)' $<)" = 1 || { echo "power: the testbench's clock loop is not found once"; exit 1; }
	sed 's|$(POWER_CLOCK_LOOP)|begin end|' $< > $@

# The cells' local signals are left out of the trace: they are half of the signals traced, and the
# report reads the cell pins only.
$(POWER_DIR)/cells.vlt: $(CELL_VERILOG)/sky130_fd_sc_hd.v
	@mkdir -p $(@D)
	{ echo '`verilator_config'; awk -v file=$< '/\/\/ Local signals/ { first = NR } \
		/^endmodule/ && first { printf "tracing_off -file \"%s\" -lines %d-%d\n", file, first, NR; first = 0 }' $<; } > $@
	@grep -q tracing_off $@ || { echo "power: no local signals found in $<"; exit 1; }

$(POWER_DIR)/files.f: $(POWER_DIR)/netlist.v $(SRAM_MODELS) $(BENCH_FILES) $(POWER_DIR)/bench/bodensee_acq_tb.sv \
		scripts/power_bench.sv $(POWER_DIR)/cells.vlt
	printf '%s\n' $(GATE_MODELS) $(POWER_DIR)/cells.vlt $< $(filter-out %/bodensee_acq_tb.sv,$(BENCH_FILES)) \
		$(POWER_DIR)/bench/bodensee_acq_tb.sv scripts/power_bench.sv > $@

$(POWER_DIR)/obj/bench: $(POWER_DIR)/files.f
	rm -rf $(POWER_DIR)/obj
	$(POWER_VERILATOR) --top $(BENCH_TOP) -f $< -Mdir $(POWER_DIR)/obj -o bench > $(POWER_DIR)/build.log 2>&1 \
		|| { grep -E '^%Error' $(POWER_DIR)/build.log | head; tail -3 $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/activity.saif: $(POWER_DIR)/obj/bench
	rm -f $@ $@.new
	$< +test=workload +seed=$(BENCH_SEED) $(BENCH_PERIOD) +verilator+rand+reset+2 +saif=$@.new \
		> $(POWER_DIR)/sim.log 2>&1 || { tail -5 $(POWER_DIR)/sim.log; echo "power: the workload simulation failed"; exit 1; }
	@last=$$(grep -v '^- ' $(POWER_DIR)/sim.log | tail -1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(POWER_DIR)/sim.log; then \
		grep -E '^ERROR|BENCH' $(POWER_DIR)/sim.log | head; echo "power: the workload simulation failed"; exit 1; \
	fi
	mv $@.new $@

$(POWER_DIR)/power.rpt: $(POWER_DIR)/activity.saif scripts/power_report.tcl scripts/power_summary.py
	LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(POWER_SRAM_LIBS)" POWER_SDC=constraints/func.sdc \
		RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre PLATFORM_DIR=$(PLATFORM_DIR) \
		REPORT_DIR=$(POWER_DIR) SAIF=$< SAIF_SCOPE=$(BENCH_TOP)/dut MISSING_PCT_LIMIT=$(POWER_MISSING_PCT) \
		PLACE_CLOCK_SLEW=$(POWER_PLACE_CLOCK_SLEW) \
		$(POWER_RUN) > $(POWER_DIR)/power.log 2>&1 || { grep -E '^\[(ERROR|INFO FLW)' $(POWER_DIR)/power.log; tail -3 $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power_summary.py --instances $(POWER_DIR)/instances.tsv --sram-clocks $(POWER_DIR)/sram_clocks.tsv \
		--timer-groups $(POWER_DIR)/timer_groups.rpt --sram-liberty $(POWER_SRAM_LIBS) --macro-mw $(POWER_MACRO_MW) \
		--layout $(POWER_LAYOUT) -o $@

power: $(POWER_DIR)/power.rpt
	@cat $<

# the report must stop on a netlist whose workload fails: handoff_valid loads 1 on every edge
power-test:
	@rm -rf $(BUILD)/power_test
	@$(MAKE) --no-print-directory power POWER_DIR=$(BUILD)/power_test POWER_EDIT=tests/cases/power/valid_stuck_high.tcl \
		> $(BUILD)/power_test.log 2>&1; \
	status=$$?; test $$status -ne 0 || { echo "power-test: exit 0, a failure expected"; exit 1; }; \
	grep -q 'power: the workload simulation failed' $(BUILD)/power_test.log \
		|| { echo "power-test: exit $$status, but not from the simulation"; tail -5 $(BUILD)/power_test.log; exit 1; }; \
	test ! -f $(BUILD)/power_test/power.rpt || { echo "power-test: a report was written"; exit 1; }; \
	echo "power-test: the edited netlist fails, as it must: $$(grep -m1 -E '^ERROR' $(BUILD)/power_test/sim.log)"

.PHONY: power power-test

# testbench runs, included by the top Makefile
# needs RTL_FILES, REVB_SRC, BUILD, PDK_ROOT, SRAM_DIR and SRAMS from the top Makefile

# the testbench of the products' sources, revision B's patched copy
BENCH_TOP = bodensee_acq_tb
BENCH_FILES = $(REVB_SRC)/tb/bodensee_acq_checks.sv $(REVB_SRC)/tb/bodensee_acq_tb.sv
BENCH_RUNS = workload registers reset_core reset_port rearm overrun fullscale short revision cand_status
# the clock of the speed grade, from the constraints
BENCH_PERIOD = +period_ns=$(shell sed -n 's/^set func_clk_period \([0-9.]*\)$$/\1/p' constraints/grade.sdc)
BENCH_DIR = $(BUILD)/tb
# the folder of the RTL files, all in one
RTL_DIR = $(dir $(firstword $(RTL_FILES)))
BENCH_SEED ?= 1
SIM_THREADS = 4

CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = $(CELL_VERILOG)/primitives.v $(CELL_VERILOG)/sky130_fd_sc_hd.v
SRAM_MODELS = $(foreach sram,$(SRAMS),$(BENCH_DIR)/models/$(sram).v)

# run-time copies of the SRAM models without a message for every access
$(BENCH_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# file lists
$(BENCH_DIR)/rtl.f: $(RTL_FILES) $(SRAM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps $(CELL_MODELS) $(RTL_FILES) $(SRAM_MODELS) > $@

$(BENCH_DIR)/bench.f: $(BENCH_DIR)/rtl.f $(BENCH_FILES)
	cat $< > $@
	printf '%s\n' $(BENCH_FILES) >> $@

$(BENCH_DIR)/xcheck.f: $(BENCH_DIR)/rtl.f tb/xcheck_tb.sv
	cat $< > $@
	echo tb/xcheck_tb.sv >> $@

# two-state runs, as sign-off builds them
# A run passes when the last line before the $finish report is BENCH PASS and no $error or failed
# assertion appears anywhere.
$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -j 4 --top $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/obj -o bench \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -E '^%Error' $(BENCH_DIR)/build.log | head; exit 1; }

bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$< +test=$$run +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(sed '/^- .*: Verilog \$$finish/,$$d' $(BENCH_DIR)/$$run.log | grep -v '^- ' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $(BENCH_DIR)/$$run.log; then \
			printf '%-12s pass %6.2f s\n' $$run $$seconds; \
		else \
			printf '%-12s FAIL %6.2f s, see %s\n' $$run $$seconds $(BENCH_DIR)/$$run.log; failed=1; \
		fi; \
	done; \
	exit $$failed

# four-state runs
bench-four-state: $(BENCH_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
			--build-threads $(SIM_THREADS) +test=$$run $(BENCH_PERIOD) \
			> $(BENCH_DIR)/poppy_$$run.log 2>&1 || failed=1; \
		grep -qx 'BENCH PASS' $(BENCH_DIR)/poppy_$$run.log && echo "$$run: pass" || { echo "$$run: FAIL"; failed=1; }; \
	done; \
	exit $$failed

# four-state runs of revision B's patched copy, with the runs of its design file
revb-bench-four-state: revb-src
	$(MAKE) --no-print-directory bench-four-state BENCH_DIR=$(REVB_DIR)/four_state \
		RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_DESIGN))" \
		BENCH_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(REVB_DESIGN))" \
		BENCH_RUNS="$$(python3 -c 'import json, sys; print(" ".join(run.removeprefix("+test=") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVB_DESIGN))"

xcheck: $(BENCH_DIR)/xcheck.f
	poppy sim -f $< --top xcheck_tb --seed $(BENCH_SEED) > $(BENCH_DIR)/xcheck.log 2>&1 || { grep -v warning $(BENCH_DIR)/xcheck.log | tail; exit 1; }
	grep 'XCHECK PASS' $(BENCH_DIR)/xcheck.log

# the check must fail on a copy of the RTL whose handoff_doppler register has no reset
xcheck-selftest: $(BENCH_DIR)/xcheck.f
	rm -rf $(BENCH_DIR)/xbad
	mkdir -p $(BENCH_DIR)/xbad
	cp $(RTL_FILES) $(BENCH_DIR)/xbad/
	sed -i "/handoff_doppler <= '0;/d" $(BENCH_DIR)/xbad/acq_handoff.sv
	! cmp -s $(RTL_DIR)acq_handoff.sv $(BENCH_DIR)/xbad/acq_handoff.sv
	sed 's#^$(RTL_DIR)#$(BENCH_DIR)/xbad/#' $< > $(BENCH_DIR)/xbad.f
	grep -q '^$(BENCH_DIR)/xbad/' $(BENCH_DIR)/xbad.f
	! poppy sim -f $(BENCH_DIR)/xbad.f --top xcheck_tb --seed $(BENCH_SEED) > $(BENCH_DIR)/xbad.log 2>&1
	grep 'XCHECK FAIL' $(BENCH_DIR)/xbad.log

# The SRAM port clock check must fail on copies of the RTL whose port gate enable has lost its
# hold-over term, whose hold-over flops are cleared by reset, or which is stuck open, and its count
# on a copy whose selects never reach the macros. The unchanged RTL must pass the same runs.
PORT_CHECK_DIR = $(BENCH_DIR)/port_check
PORT_STOPPED = clock stopped after a selected edge
PORT_EXTRA = clock passed an edge with the select inactive
PORT_WRAPPERS = acq_sram_256x32.sv acq_sram_512x32.sv

define port_good
	poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
		--build-threads $(SIM_THREADS) +test=$(1) $(BENCH_PERIOD) > $(PORT_CHECK_DIR)/good_$(1).log 2>&1
	grep -qx 'BENCH PASS' $(PORT_CHECK_DIR)/good_$(1).log
	! grep -q '$(PORT_STOPPED)\|$(PORT_EXTRA)' $(PORT_CHECK_DIR)/good_$(1).log
endef

# name, sed expression, run, expected message, message that must not appear, wrappers to change
define port_mutant
	mkdir -p $(PORT_CHECK_DIR)/$(1)
	cp $(RTL_FILES) $(PORT_CHECK_DIR)/$(1)/
	for file in $(or $(6),acq_sram_256x32.sv); do \
		sed -i "$(2)" $(PORT_CHECK_DIR)/$(1)/$$file && ! cmp -s $(RTL_DIR)$$file $(PORT_CHECK_DIR)/$(1)/$$file || exit 1; \
	done
	sed 's#^$(RTL_DIR)#$(PORT_CHECK_DIR)/$(1)/#' $< > $(PORT_CHECK_DIR)/$(1).f
	grep -q '^$(PORT_CHECK_DIR)/$(1)/' $(PORT_CHECK_DIR)/$(1).f
	! poppy sim -f $(PORT_CHECK_DIR)/$(1).f --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads $(SIM_THREADS) \
		--build-threads $(SIM_THREADS) +test=$(3) $(BENCH_PERIOD) > $(PORT_CHECK_DIR)/$(1).log 2>&1
	grep -m 1 -A 1 '$(4)' $(PORT_CHECK_DIR)/$(1).log
	! grep -q '$(5)' $(PORT_CHECK_DIR)/$(1).log
endef

port-check-test: $(BENCH_DIR)/bench.f
	rm -rf $(PORT_CHECK_DIR)
	mkdir -p $(PORT_CHECK_DIR)
	$(call port_good,workload)
	$(call port_good,reset_core)
	$(call port_good,registers)
	$(call port_mutant,no_hold,s/(p1_active | p1_last_q)/(p1_active)/,workload,$(PORT_STOPPED),$(PORT_EXTRA))
	$(call port_mutant,reset_closed,s/_last_q <= 1'b1;/_last_q <= 1'b0;/,reset_core,$(PORT_STOPPED),$(PORT_EXTRA))
	$(call port_mutant,always_open,s/(p0_active | p0_last_q)/(1'b1)/,registers,$(PORT_EXTRA),$(PORT_STOPPED))
	@echo 'PORT CHECK TEST PASS'

# In the scan capture cycle of the registers run, scan_en falls in the high phase after the last
# shift edge. The check must pass there, and fail on a copy that reads scan_en at the falling edge.
port-check-capture-test: PORT_CHECK_DIR = $(BENCH_DIR)/port_capture
port-check-capture-test: $(BENCH_DIR)/bench.f
	rm -rf $(PORT_CHECK_DIR)
	mkdir -p $(PORT_CHECK_DIR)
	$(call port_good,registers)
	$(call port_mutant,scan_en_at_fall,s/(test_enable_taken || !rst_n)/(scan_en || !rst_n)/,registers,$(PORT_EXTRA),$(PORT_STOPPED),acq_sram_port_check.sv)
	@echo 'PORT CHECK CAPTURE TEST PASS'

.PHONY: bench bench-four-state revb-bench-four-state xcheck xcheck-selftest port-check-test \
	port-check-capture-test

# testbench runs, included by the top Makefile
# needs RTL_FILES, BUILD, PDK_ROOT, SRAM_DIR and SRAMS from the top Makefile

BENCH_TOP = bodensee_acq_tb
BENCH_FILES = tb/bodensee_acq_checks.sv tb/bodensee_acq_tb.sv
BENCH_RUNS = workload registers reset_core reset_port rearm overrun fullscale short
BENCH_PERIOD = +period_ns=12.5
BENCH_DIR = $(BUILD)/tb
BENCH_SEED ?= 1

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
$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/bench.f
	verilator --binary --timing -Wno-fatal -j 4 --top $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/obj -o bench \
		> $(BENCH_DIR)/build.log 2>&1 || { grep -E '^%Error' $(BENCH_DIR)/build.log | head; exit 1; }

bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$< +test=$$run +seed=$(BENCH_SEED) $(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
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
		poppy sim -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) +test=$$run $(BENCH_PERIOD) \
			> $(BENCH_DIR)/poppy_$$run.log 2>&1 || failed=1; \
		grep -qx 'BENCH PASS' $(BENCH_DIR)/poppy_$$run.log && echo "$$run: pass" || { echo "$$run: FAIL"; failed=1; }; \
	done; \
	exit $$failed

xcheck: $(BENCH_DIR)/xcheck.f
	poppy sim -f $< --top xcheck_tb --seed $(BENCH_SEED) > $(BENCH_DIR)/xcheck.log 2>&1 || { grep -v warning $(BENCH_DIR)/xcheck.log | tail; exit 1; }
	grep 'XCHECK PASS' $(BENCH_DIR)/xcheck.log

# the check must fail on a copy of the RTL whose handoff_doppler register has no reset
xcheck-selftest: $(BENCH_DIR)/xcheck.f
	rm -rf $(BENCH_DIR)/xbad
	mkdir -p $(BENCH_DIR)/xbad
	cp $(RTL_FILES) $(BENCH_DIR)/xbad/
	sed -i "/handoff_doppler <= '0;/d" $(BENCH_DIR)/xbad/acq_handoff.sv
	! cmp -s rtl/acq_handoff.sv $(BENCH_DIR)/xbad/acq_handoff.sv
	sed 's#^rtl/#$(BENCH_DIR)/xbad/#' $< > $(BENCH_DIR)/xbad.f
	! poppy sim -f $(BENCH_DIR)/xbad.f --top xcheck_tb --seed $(BENCH_SEED) > $(BENCH_DIR)/xbad.log 2>&1
	grep 'XCHECK FAIL' $(BENCH_DIR)/xbad.log

.PHONY: bench bench-four-state xcheck xcheck-selftest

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

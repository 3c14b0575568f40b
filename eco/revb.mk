# Revision B: the frozen sources are copied and patched for each product, and the copy gets its own
# design file, from which both products are synthesized and laid out. Needs the product, synthesis
# and content_stamp variables of the top Makefile.

REVB_DIR = $(BUILD)/revb
REVB_SRC = $(REVB_DIR)/src
REVB_DESIGN = $(REVB_DIR)/design.json
REVB_PATCHES = $(sort $(wildcard eco/revb/*.patch))
REVB_SOURCES = $(FROZEN_DESIGN_FILE) $(FROZEN_RTL_FILES) $(wildcard tb/*.sv) $(wildcard model/*.py) \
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
	python3 eco/revb_design.py $(FROZEN_DESIGN_FILE) --copy $(REVB_SRC) --runs eco/revb/bench_runs.txt -o $@

# the copy's file list for the top Makefile, which includes it
$(REVB_DIR)/design.mk: $(REVB_DESIGN)
	python3 -c 'import json, sys; print("RTL_FILES := " + " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

revb-src: $(REVB_DESIGN)

# the patched copy's design, bench, coverage and mutants, as CI runs them
revb-function: $(REVB_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D design=$(REVB_DESIGN) --only design,bench,coverage,mutants --out $(REVB_DIR)/function

revb-bench: $(REVB_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -D design=$(REVB_DESIGN) --only design,bench --out $(REVB_DIR)/bench

.PHONY: revb-src revb-function revb-bench

# The metal-only ECO that put revision B on the eco database of release 1.4 (eco/revb_map.tcl,
# eco/revb_route.tcl, eco/revb_paths.tcl, eco/revb_proof_names.tcl, eco/revb_nets.py,
# eco/revb_compare.py, eco/revb/patch.txt, the nets files and signoff/revb.toml) is not needed by
# layouts that synthesize the copy. It stays as it ran, with its make rules at commit 3c5894f.

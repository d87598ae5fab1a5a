# RELEASE 1.3: DRAIN TIME-OUT AS AN ECO ON RELEASE 1.2
# The patches apply to a copy of release 1.2's RTL and testbench under build/eco/src, never
# to rtl/ or tb/, so the release 1.2 databases are still rebuilt from the same files.

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_TESTS   := +test=drain_timeout

.PHONY: eco-src eco-lint eco-bench eco-bench-new

# The copy is made again only when a patch or a frozen source changes.
ECO_STAMP := $(ECO_SRC)/.applied
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk) design.json eco/eco.mk
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SRC) $(ECO_TESTS) > $(ECO_DESIGN)
	touch $@

eco-src: $(ECO_STAMP)

ECO_FILES = $(call design_files,$(ECO_DESIGN))
ECO_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN))

eco-lint: $(ECO_STAMP)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module gpf_top sim/lint.vlt $(ECO_FILES) sim/*.v

# PATCHED TESTBENCH
# eco-bench runs every run of the patched description, eco-bench-new only the runs that the
# patch adds. A run passes only when its last bench line is BENCH PASS and nothing else
# reports an error.
ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_BENCH_BIN := $(ECO_BENCH_DIR)/obj/gpf_tb

$(ECO_BENCH_BIN): $(ECO_STAMP) $(wildcard sim/*.v)
	mkdir -p $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gpf_tb -Mdir $(ECO_BENCH_DIR)/obj -o gpf_tb \
	  $(ECO_FILES) $(wildcard sim/*.v) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(ECO_BENCH_DIR)/build.log; exit 1; }

define eco_bench_runs
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g; s/=/_/g'); \
	  log=$(ECO_BENCH_DIR)/$$name.log; \
	  timeout 300 $(ECO_BENCH_BIN) $$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH (FAIL|ERROR)|^%Error|Assertion failed' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-24s %-5s %s\n' "$$name" $$verdict "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(1); \
	if [ $$failed -ne 0 ]; then echo "$$failed patched bench runs failed, logs in $(ECO_BENCH_DIR)"; exit 1; fi
endef

eco-bench: $(ECO_BENCH_BIN)
	python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_DESIGN) > $(ECO_BENCH_DIR)/runs.txt
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/runs.txt)

eco-bench-new: $(ECO_BENCH_BIN)
	printf '%s\n' $(ECO_TESTS) > $(ECO_BENCH_DIR)/new_runs.txt
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/new_runs.txt)

# TESTBENCH IN THE FOUR-STATE SIMULATOR
# The same runs as bench.mk, compiled and run by poppy in four states. Its cache folder keeps
# the compiled design between runs.

BUILD ?= build
SIM_EXE ?= poppy
POPPY_BENCH_DIR := $(BUILD)/bench/poppy
POPPY_BENCH_THREADS ?= 2

poppy_design = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print($(1))')

POPPY_BENCH_FILES := $(call poppy_design," ".join(d["files"] + d["bench"]["files"]))
POPPY_BENCH_TOP := $(call poppy_design,d["bench"]["top"])
POPPY_BENCH_PERIOD := $(call poppy_design,d["clocks"][0]["period_ns"])

.PHONY: bench-poppy

bench-poppy:
	@mkdir -p $(POPPY_BENCH_DIR)
	@printf '%s\n' $(POPPY_BENCH_FILES) $(wildcard sim/*.v) > $(POPPY_BENCH_DIR)/files.f
	@python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]' > $(POPPY_BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(POPPY_BENCH_DIR)/$$name.log; \
	  timeout 600 $(SIM_EXE) sim -f $(POPPY_BENCH_DIR)/files.f --top $(POPPY_BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(POPPY_BENCH_THREADS) --build-threads $(POPPY_BENCH_THREADS) --cache $(POPPY_BENCH_DIR)/cache \
	    $$run +period_ns=$(POPPY_BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH (FAIL|ERROR)' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-24s %-5s %s\n' "$$name" $$verdict "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(POPPY_BENCH_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed in poppy, logs in $(POPPY_BENCH_DIR)"; exit 1; fi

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
$(ECO_STAMP): $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk) design.json eco/design.py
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

# SYNTHESIS OF THE PATCHED TOP
# With release 1.2's settings: the same constraints, libraries, partition views, allowed
# cells and register policy.
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/gpf_top.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) $(TOP_SDC) tools/synth.tcl tools/register_fates.py flow/gpf_top/top.mk $(TOP_BANK_DIGEST)
	$(call synthesize,gpf_top,$(ECO_FILES),$(TOP_SDC),$(ECO_SYNTH),$(TOP_VT),$(TOP_MACROS),gpf_bank,$(TOP_BANK_LIB),$(TOP_TAP_CELLS),,$(TOP_REGISTER_POLICY))

# ECO STAGE ON THE ROUTED TOP
# The patch changes the read multiplexer and the address decode of the register file, so
# its read data and error registers take new cones too. Every register that the patch adds
# is found by name. The stage starts from release 1.2's final database, and the flow's
# finishing step takes the result to the final views and GDS. Its hook only sets the top
# layers' resistance, since the stage makes its own repairs, and the top's own hook would
# mend release 1.2's cells once more.
ECO_CHANGED   := u_regs.core_rdata* u_regs.core_error*
ECO_CONES     := $(ECO_BUILD)/cones.tcl
ECO_RESULTS    = $(abspath $(TOP_FLOW))/results/asap7/gpf_top/eco
ECO_FLOW_ARGS  = -C $(TOP_FLOW) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) $(PNR_SETTINGS_gpf_top)

.PHONY: top-eco top-eco-picture

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) flow/gpf_top/eco_cones.py
	python3 flow/gpf_top/eco_cones.py $(TOP_NETLIST) $(ECO_NETLIST) --changed $(ECO_CHANGED) -o $@

# Each step runs again when its inputs' content changed: the start database, the cones and
# the scripts.
ECO_DIGEST := $(ECO_BUILD)/stage_inputs.sha256
top-eco: $(ECO_CONES) top-gds
	mkdir -p $(ECO_RESULTS)
	sha256sum $(TOP_RESULTS)/6_final.odb $(ECO_CONES) flow/gpf_top/eco.tcl flow/gpf_top/eco_final.tcl tools/eco_top.tcl \
	  flow/gpf_top/config.mk | sed 's| .*/| |' > $(ECO_DIGEST).new
	if cmp -s $(ECO_DIGEST).new $(ECO_DIGEST) && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "ECO stage inputs unchanged"; rm $(ECO_DIGEST).new; \
	else \
	  if [ -f $(ECO_DIGEST) ]; then diff $(ECO_DIGEST) $(ECO_DIGEST).new; else echo "ECO stage: no digest"; fi; \
	  ls -l $(ECO_RESULTS)/6_final.gds; \
	  rm -f $(ECO_RESULTS)/6_* && \
	  cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb && cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc && \
	  cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(MAKE) --no-print-directory $(ECO_FLOW_ARGS) ECO_CONES=$(abspath $(ECO_CONES)) RUN_SCRIPT=$(abspath flow/gpf_top/eco.tcl) \
	    RUN_LOG_NAME_STEM=6_0_eco run && test -f $(ECO_RESULTS)/6_1_fill.odb && \
	  $(MAKE) --no-print-directory $(ECO_FLOW_ARGS) PRE_FINAL_REPORT_TCL=$(abspath flow/gpf_top/eco_final.tcl) \
	    do-6_report do-6_final.sdc do-gds && \
	  mv $(ECO_DIGEST).new $(ECO_DIGEST); \
	fi
	test -f $(ECO_RESULTS)/6_final.gds

# EQUIVALENCE OF THE ECO
# The patched top's synthesized and routed netlists against the patched RTL, each partition
# a black box as in top-equiv. The routed proof takes the ECO's netlist as it stands and does
# not call the stage, because in make signoff it runs beside checks that read the stage's
# results, and a second pass of the stage empties its folder first (the release 1.3 run).
.PHONY: eco-equiv eco-equiv-routed signoff-gpf_top_eco

eco-equiv: $(ECO_NETLIST)
	$(call prove,gpf_top,$(ECO_FILES),$(ECO_NETLIST),$(ECO_SYNTH)/stages,$(ECO_BUILD)/equiv,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

eco-equiv-routed:
	$(call prove,gpf_top,$(ECO_FILES),$(ECO_RESULTS)/6_final.v,$(ECO_SYNTH)/stages,$(ECO_BUILD)/equiv_routed,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

# SIGN-OFF OF THE RELEASED TOP
signoff-gpf_top_eco:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/gpf_top_eco.toml -D bank_views=$(BANK_VIEWS)

# FROZEN LIST
# The cells that the ECO removed or moved, and the flops and clock gates that it added, as
# the ECO's sign-off configuration lists them under [frozen].
.PHONY: eco-frozen-list eco-frozen-check
eco-frozen-list:
	python3 flow/gpf_top/eco_frozen.py $(TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def signoff/gpf_top_eco.toml

eco-frozen-check:
	python3 flow/gpf_top/eco_frozen.py --check $(TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def signoff/gpf_top_eco.toml

# PICTURE OF THE RELEASED TOP
top-eco-picture:
	$(call draw,flow/gpf_top/picture.tcl,$(ECO_RESULTS)/6_final.def,runs/gpf_top/routed_eco.png,$(TOP_LEFS),600x)
	python3 flow/common/port_marks.py $(ECO_RESULTS)/6_final.def runs/gpf_top/routed_eco.png

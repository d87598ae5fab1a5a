# Build, check and sign off the flush engine from a clean checkout.

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

BUILD := build

-include tools/tools.mk
-include checks.mk
-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include tb/bench.mk
-include flow/gpf_bank/bank.mk
-include flow/gpf_top/top.mk
-include eco/eco.mk
-include eco/host.mk

# RELEASE 1.4
# The released top is release 1.3's routed top with the host port mends added by the ECO
# stage of eco/host.mk. Release 1.3 is release 1.2's routed top with the drain time-out
# added by the stage of eco/eco.mk. Its own checks read the patched RTL and testbench.
RELEASE_TOP_RESULTS = $(HOST_RESULTS)
RELEASE_TOP_SIGNOFF := gpf_top_host
RELEASE_TOP_TARGET  := top-eco-host

.PHONY: help model lint unit ci signoff signoff-gpf_bank signoff-gpf_top clean signoff-function-gpf_top signoff-function-gpf_bank floorplan-check-bank floorplan-check-top

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      every testbench run of design.json in Verilator"
	@echo "make unit       the unit testbenches of tb/unit"
	@echo "make model      Murphi models of the ordering protocol (outside CI)"
	@echo "make ci         what CI runs"
	@echo "make signoff    every level from RTL to GDS, then the sign-off command and the project's own checks"

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module gpf_top sim/lint.vlt $(RTL_FILES) sim/*.v

UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*_tb.sv)))
UNIT_THREADS ?= 2
UNIT_SRC     ?= tb/unit
UNIT_BUILD   ?= $(BUILD)/unit

unit: $(addprefix unit-,$(UNIT_BENCHES))

unit-%:
	mkdir -p $(UNIT_BUILD)/$*
	verilator --binary --timing --assert -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(abspath $(UNIT_BUILD))/$* --top-module $* $(RTL_FILES) sim/*.v $(UNIT_SRC)/$*.sv >$(UNIT_BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(UNIT_BUILD)/$*/build.log; exit 1; }
	$(UNIT_BUILD)/$*/V$* >$(UNIT_BUILD)/$*/run.log 2>&1; status=$$?; grep -E '^BENCH (PASS|FAIL)' $(UNIT_BUILD)/$*/run.log | tail -1; \
	  test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(UNIT_BUILD)/$*/run.log | tail -1)" = "BENCH PASS" \
	  && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' $(UNIT_BUILD)/$*/run.log

# FLOORPLAN AND SCAN TARGETS
floorplan-check-bank: bank-global
	python3 checks/floorplan_check.py --level gpf_bank --def $(BANK_RESULTS)/3_3_place_gp.def --config $(BANK_CONFIG)
	checks/floorplan_faults.sh gpf_bank $(BANK_RESULTS)/3_3_place_gp.def $(BANK_CONFIG) $(BUILD)/floorplan_faults/gpf_bank

# The top's chains pass through the partitions, whose segment lengths come from the bank's own DEF.
floorplan-check-top: bank-global top-global
	mkdir -p $(BUILD)/floorplan
	python3 checks/floorplan_check.py --level gpf_bank --def $(BANK_RESULTS)/3_3_place_gp.def --config $(BANK_CONFIG) \
	  | awk '/^chain lengths/ {for (i = 3; i <= NF; i++) printf "scan_in[%d] %s\n", i - 3, $$i}' > $(BUILD)/floorplan/bank_segments.txt
	python3 checks/floorplan_check.py --level gpf_top --def $(TOP_RESULTS)/3_3_place_gp.def --config $(TOP_CONFIG) \
	  --lef $(BANK_VIEWS)/gpf_bank.lef --segments $(BUILD)/floorplan/bank_segments.txt

# CI
# The sign-off command judges the design description and the testbench of each level, the
# bank goes through global placement with its checks, equivalence and early sign-off, and the
# top's constraints are held to the limits on its synthesized netlist.
SIGNOFF_CI := $(BUILD)/signoff_ci

SIGNOFF_THREADS ?= 8

# Mutants and coverage run at the top, whose RTL holds the partition's.
signoff-function-gpf_top:
	signoff run -j $(SIGNOFF_THREADS) signoff/gpf_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/gpf_top

signoff-function-gpf_bank:
	signoff run -j $(SIGNOFF_THREADS) signoff/gpf_bank.toml --only lock,design,bench --out $(SIGNOFF_CI)/gpf_bank

# CI LANES
# The top's function checks, whose mutants set the length of CI, run beside two lanes: the
# bank's placement with the checks on its netlist, and the RTL checks with the bank's bench,
# the top's early sign-off, and the ECOs' run of the patched testbench, its unit testbenches
# and its runs at D = 16 and D = 6. Each lane runs its targets in turn at fixed thread counts,
# 14 in all, and goes on past a failure. Its log is kept in build/ci and printed whole when the
# lane ends, and make ci fails when any lane failed.
# The early sign-off times three modes at three corners and then audits the three modes, so
# the lanes that run it get 3 threads.
CI_LOGS  := $(BUILD)/ci
CI_LANES := function bank rtl

CI_TARGETS_function  := signoff-function-gpf_top
CI_THREADS_function  := SIGNOFF_THREADS=8

CI_TARGETS_bank      := bank-ci floorplan-check-bank check-slvt-bank check-gating-bank check-scan-bank check-reset-bank \
  check-faults-static check-faults-sim check-faults-synth
CI_THREADS_bank      := SYNTH_THREADS=3 FLOW_THREADS=3 CHECK_SIM_THREADS=3

CI_TARGETS_rtl       := lint unit check-reset-rtl check-reset-bank-rtl signoff-function-gpf_bank top-early-synth host-lint host-bench-new \
  host-unit host-bench-d16 host-bench-d6
CI_THREADS_rtl       := UNIT_THREADS=3 SIGNOFF_THREADS=3 SYNTH_THREADS=3 FLOW_THREADS=3 CHECK_SIM_THREADS=3

.PHONY: $(addprefix ci-lane-,$(CI_LANES))

ci:
	rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "CI lanes $(CI_LANES), logs in $(CI_LOGS)"
	@$(MAKE) --no-print-directory -k -j $(words $(CI_LANES)) --output-sync=target $(addprefix ci-lane-,$(CI_LANES)); \
	  status=$$?; cat $(addprefix $(CI_LOGS)/,$(addsuffix .result,$(CI_LANES))) 2>/dev/null; exit $$status

# A lane's own make runs with -j1 and without output sync, so that it takes no job slot from
# the other lanes and its log can be followed while it runs.
$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j1 --output-sync=none $(CI_THREADS_$*) $(CI_TARGETS_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	echo "==== CI lane $*"; cat $(CI_LOGS)/$*.log; \
	printf 'lane %-9s %-5s %5d s\n' $* $$(test $$status -eq 0 && echo pass || echo FAIL) $$(( $$(date +%s) - start )) \
	  | tee $(CI_LOGS)/$*.result; \
	exit $$status

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the partition to GDS and its views, release 1.2's top to GDS, release
# 1.3's ECO on it and release 1.4's on that, then two chains side by side. One runs the sign-off command on the partition and
# on the released top (the partition first, since the top takes its power from that run),
# the bump check, flat timing and the checks that read the command's reports. The other
# proves the routed netlists equal to their RTL and runs the project's own checks that need
# only those netlists. Release 1.2's top gets no sign-off run of its own here. The hand-off
# folder comes last, since it copies their reports. Every step runs even when an earlier one
# fails, and the target fails if any of them did.
SIGNOFF_NETLIST_CHECKS := bank-equiv-routed host-equiv host-equiv-routed host-bank-equiv-routed check-slvt-bank check-slvt-top check-gating-bank check-gating-top check-scan-bank check-scan-top \
  check-reset-rtl check-reset-bank check-reset-top check-mbist check-faults-mbist check-power
SIGNOFF_REPORT_CHECKS := check-ir check-ir-top check-ir-flat check-faults-ir-flat check-drc-nested check-faults-flat host-frozen-check
SIGNOFF_CHECKS := $(SIGNOFF_NETLIST_CHECKS) $(SIGNOFF_REPORT_CHECKS)
ROUTED_NETLISTS = BANK_CHECK_NETLIST=$(abspath $(BANK_RESULTS))/6_final.v TOP_CHECK_NETLIST=$(abspath $(RELEASE_TOP_RESULTS))/6_final.v \
  CHECK_DESIGN=$(HOST_DESIGN) \
  POWER_SPEF='u_bank0 $(abspath $(BANK_RESULTS))/6_final.spef u_bank1 $(abspath $(BANK_RESULTS))/6_final.spef u_bank2 $(abspath $(BANK_RESULTS))/6_final.spef u_bank3 $(abspath $(BANK_RESULTS))/6_final.spef - $(abspath $(RELEASE_TOP_RESULTS))/6_final.spef'

.PHONY: signoff-reports signoff-netlist-checks

signoff:
	$(MAKE) bank-gds
	$(MAKE) bank-views
	$(MAKE) top-gds
	$(MAKE) top-eco
	$(MAKE) top-eco-host
	status=0; \
	$(MAKE) -k -j 2 signoff-reports signoff-netlist-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff-reports:
	status=0; \
	$(MAKE) signoff-gpf_bank || status=1; \
	$(MAKE) -k top-bump-check signoff-$(RELEASE_TOP_SIGNOFF) || status=1; \
	$(MAKE) -k top-flat-timing $(SIGNOFF_REPORT_CHECKS) $(ROUTED_NETLISTS) || status=1; \
	exit $$status

signoff-netlist-checks:
	$(MAKE) -k $(SIGNOFF_NETLIST_CHECKS) $(ROUTED_NETLISTS)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-gpf_bank:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/gpf_bank.toml

# At eight threads the top's run peaked at about 14 GB in its ninth full run.
signoff-gpf_top:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/gpf_top.toml -D bank_views=$(BANK_VIEWS)

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

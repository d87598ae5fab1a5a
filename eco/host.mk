# RELEASE 1.4: HOST PORT MENDS AS AN ECO ON RELEASE 1.3
# The host port patches apply after release 1.3's to a copy of release 1.2's RTL and
# testbench under build/eco_host/src. The stage starts from release 1.3's routed top and
# copies in the cones of the registers whose function the mends change.
# The context patches come last. They number every context {host, domain} at any D, and
# change no logic at D = 4: the patched top synthesizes to the same netlist, and
# host-equiv-routed and host-bank-equiv-routed prove the routed netlists equal to them.

HOST_BUILD   := $(BUILD)/eco_host
HOST_SRC     := $(HOST_BUILD)/src
HOST_PATCHES := $(ECO_PATCHES) eco/host_rtl.patch eco/host_tb.patch eco/context_rtl.patch eco/context_tb.patch
HOST_DESIGN  := $(HOST_SRC)/design.json
HOST_TESTS   := +test=host_port

.PHONY: eco-host-src host-lint host-bench host-bench-new

HOST_STAMP := $(HOST_SRC)/.applied
$(HOST_STAMP): $(HOST_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*.mk) design.json eco/design.py eco/host.mk
	rm -rf $(HOST_SRC) && mkdir -p $(HOST_SRC)
	cp -r rtl tb $(HOST_SRC)/
	for patch in $(HOST_PATCHES); do patch -d $(HOST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/design.py design.json $(HOST_SRC) $(HOST_TESTS) > $(HOST_DESIGN)
	touch $@

eco-host-src: $(HOST_STAMP)

HOST_FILES = $(call design_files,$(HOST_DESIGN))
HOST_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(HOST_DESIGN))

host-lint: $(HOST_STAMP)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module gpf_top sim/lint.vlt $(HOST_FILES) sim/*.v

# The unit testbenches of the patched copy, on its RTL.
.PHONY: host-unit
host-unit: $(HOST_STAMP)
	$(MAKE) --no-print-directory unit RTL_FILES='$(HOST_FILES)' UNIT_SRC=$(HOST_SRC)/tb/unit UNIT_BUILD=$(HOST_BUILD)/unit

# PATCHED TESTBENCH
HOST_BENCH_DIR := $(HOST_BUILD)/bench
HOST_BENCH_BIN := $(HOST_BENCH_DIR)/obj/gpf_tb

$(HOST_BENCH_BIN): $(HOST_STAMP) $(wildcard sim/*.v)
	mkdir -p $(HOST_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gpf_tb -Mdir $(HOST_BENCH_DIR)/obj -o gpf_tb \
	  $(HOST_FILES) $(wildcard sim/*.v) $(HOST_BENCH_FILES) > $(HOST_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(HOST_BENCH_DIR)/build.log; exit 1; }

host-bench: ECO_BENCH_DIR = $(HOST_BENCH_DIR)
host-bench: ECO_BENCH_BIN = $(HOST_BENCH_BIN)
host-bench: $(HOST_BENCH_BIN)
	python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(HOST_DESIGN) > $(HOST_BENCH_DIR)/runs.txt
	$(call eco_bench_runs,$(HOST_BENCH_DIR)/runs.txt)

host-bench-new: ECO_BENCH_DIR = $(HOST_BENCH_DIR)
host-bench-new: ECO_BENCH_BIN = $(HOST_BENCH_BIN)
host-bench-new: $(HOST_BENCH_BIN)
	printf '%s\n' $(HOST_TESTS) > $(HOST_BENCH_DIR)/new_runs.txt
	$(call eco_bench_runs,$(HOST_BENCH_DIR)/new_runs.txt)

# SYNTHESIS OF THE PATCHED TOP
# With release 1.2's settings, as release 1.3's.
HOST_SYNTH   := $(HOST_BUILD)/synth
HOST_NETLIST := $(HOST_SYNTH)/gpf_top.v

.PHONY: host-synth
host-synth: $(HOST_NETLIST)

$(HOST_NETLIST): $(HOST_STAMP) $(TOP_SDC) tools/synth.tcl tools/register_fates.py flow/gpf_top/top.mk $(TOP_BANK_DIGEST)
	$(call synthesize,gpf_top,$(HOST_FILES),$(TOP_SDC),$(HOST_SYNTH),$(TOP_VT),$(TOP_MACROS),gpf_bank,$(TOP_BANK_LIB),$(TOP_TAP_CELLS),,$(TOP_REGISTER_POLICY))

# ECO STAGE ON RELEASE 1.3'S ROUTED TOP
# The registers and clock gates whose next state or enable reads the domain check, the port
# idle or the skip flag take new cones. Release 1.3's synthesized top is the base, since its
# registers are the routed database's.
HOST_CHANGED := g_host*.u_host_port.in_valid* g_host*.u_host_port.host_ready* g_host*.u_host_port.half* \
  g_host*.u_host_port.skip* g_host*.u_host_port.pend* g_host*.u_host_port.u_hold0_gate.u_icg \
  u_regs.drop_event* u_regs.proto_event* u_regs.core_rdata[3]* u_regs.core_rdata[7]* u_regs.core_rdata[11]* \
  u_regs.core_rdata[15]* engine_idle*
HOST_CONES   := $(HOST_BUILD)/cones.tcl
HOST_RESULTS  = $(abspath $(TOP_FLOW))/results/asap7/gpf_top/eco_host
HOST_MODULES := g_host[0].u_host_port g_host[1].u_host_port g_host[2].u_host_port g_host[3].u_host_port
HOST_FLOW_ARGS = -C $(TOP_FLOW) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) FLOW_VARIANT=eco_host \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(HOST_NETLIST)) $(PNR_SETTINGS_gpf_top)

.PHONY: top-eco-host top-eco-host-picture

$(HOST_CONES): $(HOST_NETLIST) $(ECO_NETLIST) flow/gpf_top/eco_cones.py eco/host.mk
	python3 flow/gpf_top/eco_cones.py $(ECO_NETLIST) $(HOST_NETLIST) --prefix host --changed $(HOST_CHANGED) -o $@

HOST_DIGEST := $(HOST_BUILD)/stage_inputs.sha256
top-eco-host: $(HOST_CONES) top-eco
	mkdir -p $(HOST_RESULTS)
	sha256sum $(ECO_RESULTS)/6_final.odb $(HOST_CONES) flow/gpf_top/eco.tcl flow/gpf_top/eco_final.tcl tools/eco_top.tcl \
	  flow/gpf_top/config.mk | sed 's| .*/| |' > $(HOST_DIGEST).new
	if cmp -s $(HOST_DIGEST).new $(HOST_DIGEST) && [ -f $(HOST_RESULTS)/6_final.gds ]; then \
	  echo "ECO stage inputs unchanged"; rm $(HOST_DIGEST).new; \
	else \
	  if [ -f $(HOST_DIGEST) ]; then diff $(HOST_DIGEST) $(HOST_DIGEST).new; else echo "ECO stage: no digest"; fi; \
	  rm -f $(HOST_RESULTS)/6_* && \
	  cp $(ECO_RESULTS)/6_final.odb $(HOST_RESULTS)/6_0_start.odb && cp $(ECO_RESULTS)/6_final.sdc $(HOST_RESULTS)/6_0_start.sdc && \
	  cp $(TOP_RESULTS)/5_route.sdc $(HOST_RESULTS)/5_route.sdc && \
	  $(MAKE) --no-print-directory $(HOST_FLOW_ARGS) ECO_CONES=$(abspath $(HOST_CONES)) ECO_MODULES='$(HOST_MODULES)' ECO_TAP_OLD_NETS=1 \
	    RUN_SCRIPT=$(abspath flow/gpf_top/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run && test -f $(HOST_RESULTS)/6_1_fill.odb && \
	  $(MAKE) --no-print-directory $(HOST_FLOW_ARGS) PRE_FINAL_REPORT_TCL=$(abspath flow/gpf_top/eco_final.tcl) \
	    do-6_report do-6_final.sdc do-gds && \
	  mv $(HOST_DIGEST).new $(HOST_DIGEST); \
	fi
	test -f $(HOST_RESULTS)/6_final.gds

# EQUIVALENCE
# The patched top's synthesized and routed netlists against the patched RTL, each partition
# a black box, as for release 1.3.
.PHONY: host-equiv host-equiv-routed signoff-gpf_top_host

host-equiv: $(HOST_NETLIST)
	$(call prove,gpf_top,$(HOST_FILES),$(HOST_NETLIST),$(HOST_SYNTH)/stages,$(HOST_BUILD)/equiv,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

host-equiv-routed:
	$(call prove,gpf_top,$(HOST_FILES),$(HOST_RESULTS)/6_final.v,$(HOST_SYNTH)/stages,$(HOST_BUILD)/equiv_routed,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

# The partition is built from release 1.2's RTL. Its routed netlist against the patched
# copy of the partition's RTL, from the partition's own hints.
.PHONY: host-bank-equiv-routed
host-bank-equiv-routed: $(HOST_STAMP)
	$(call prove,gpf_bank,$(patsubst rtl/%,$(HOST_SRC)/rtl/%,$(BANK_FILES)),$(BANK_RESULTS)/6_final.v,$(BANK_SYNTH)/stages,$(HOST_BUILD)/bank_equiv_routed,$(BANK_VT),$(BANK_MACROS),core_clk)

# SIGN-OFF OF THE RELEASED TOP
signoff-gpf_top_host:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/gpf_top_host.toml -D bank_views=$(BANK_VIEWS)

# FROZEN LIST
# Against release 1.3's final DEF, which is the stage's start.
HOST_FROZEN_REASONS := --removed-reason "gates of the old domain check, port idle and skip cones, and of old scan links, left without a load" \
  --added-reason "flops that mark a transfer held in each host port's input register"
.PHONY: host-frozen-list host-frozen-check
host-frozen-list:
	python3 flow/gpf_top/eco_frozen.py $(HOST_FROZEN_REASONS) $(ECO_RESULTS)/6_final.def $(HOST_RESULTS)/6_final.def signoff/gpf_top_host.toml

host-frozen-check:
	python3 flow/gpf_top/eco_frozen.py --check $(HOST_FROZEN_REASONS) $(ECO_RESULTS)/6_final.def $(HOST_RESULTS)/6_final.def signoff/gpf_top_host.toml

top-eco-host-picture:
	$(call draw,flow/gpf_top/picture.tcl,$(HOST_RESULTS)/6_final.def,runs/gpf_top/routed_eco_host.png,$(TOP_LEFS),600x)
	python3 flow/common/port_marks.py $(HOST_RESULTS)/6_final.def runs/gpf_top/routed_eco_host.png

# BENCH AT ANOTHER D
# A copy of the patched sources with only DOMAINS_PER_HOST changed in gpf_pkg. The bench
# cannot read the package, because a netlist has none, so every run here is told the same D
# with +domains. host-bench-d16 runs at D = 16, and host-bench-d6 at D = 6, which is not a
# power of two.
OTHER_D           ?= 16
OTHER_D_FROM      ?= $(HOST_SRC)
OTHER_D_FROM_STAMP ?= $(HOST_STAMP)
OTHER_D_BUILD     ?= $(HOST_BUILD)/d$(OTHER_D)
OTHER_D_SRC       := $(OTHER_D_BUILD)/src
OTHER_D_DESIGN    := $(OTHER_D_SRC)/design.json
OTHER_D_TESTS     ?= +test=sixteen_domains

.PHONY: host-src-other-d host-bench-other-d host-bench-d16 host-bench-d6

OTHER_D_STAMP := $(OTHER_D_SRC)/.applied
$(OTHER_D_STAMP): $(OTHER_D_FROM_STAMP) eco/host.mk
	rm -rf $(OTHER_D_SRC) && mkdir -p $(OTHER_D_SRC)
	cp -r $(OTHER_D_FROM)/rtl $(OTHER_D_FROM)/tb $(OTHER_D_SRC)/
	sed -i 's/\(localparam int DOMAINS_PER_HOST = \)[0-9]*;/\1$(OTHER_D);/' $(OTHER_D_SRC)/rtl/gpf_pkg.sv
	test "$$(diff $(OTHER_D_FROM)/rtl/gpf_pkg.sv $(OTHER_D_SRC)/rtl/gpf_pkg.sv | grep -c '^>')" = 1
	grep -q 'localparam int DOMAINS_PER_HOST = $(OTHER_D);' $(OTHER_D_SRC)/rtl/gpf_pkg.sv
	python3 eco/design.py design.json $(OTHER_D_SRC) > $(OTHER_D_DESIGN)
	touch $@

host-src-other-d: $(OTHER_D_STAMP)

OTHER_D_FILES = $(call design_files,$(OTHER_D_DESIGN))
OTHER_D_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(OTHER_D_DESIGN))

OTHER_D_BENCH_DIR := $(OTHER_D_BUILD)/bench
OTHER_D_BENCH_BIN := $(OTHER_D_BENCH_DIR)/obj/gpf_tb

$(OTHER_D_BENCH_BIN): $(OTHER_D_STAMP) $(wildcard sim/*.v)
	mkdir -p $(OTHER_D_BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module gpf_tb -Mdir $(OTHER_D_BENCH_DIR)/obj -o gpf_tb \
	  $(OTHER_D_FILES) $(wildcard sim/*.v) $(OTHER_D_BENCH_FILES) > $(OTHER_D_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(OTHER_D_BENCH_DIR)/build.log; exit 1; }

# Each run passes only on BENCH PASS, as the patched bench's runs do.
host-bench-other-d: ECO_BENCH_DIR = $(OTHER_D_BENCH_DIR)
host-bench-other-d: ECO_BENCH_BIN = $(OTHER_D_BENCH_BIN)
host-bench-other-d: $(OTHER_D_BENCH_BIN)
	for run in $(OTHER_D_TESTS); do echo "$$run +domains=$(OTHER_D)"; done > $(OTHER_D_BENCH_DIR)/runs.txt
	$(call eco_bench_runs,$(OTHER_D_BENCH_DIR)/runs.txt)

host-bench-d16:
	$(MAKE) --no-print-directory host-bench-other-d OTHER_D=16 OTHER_D_TESTS=+test=sixteen_domains

host-bench-d6:
	$(MAKE) --no-print-directory host-bench-other-d OTHER_D=6 OTHER_D_TESTS=+test=six_domains

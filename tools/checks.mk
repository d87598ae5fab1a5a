# SIMULATIONS OF THE PROJECT CHECKS

CHECK_SIM_THREADS ?= 3
CHECK_CELLS       := $(CHECKS_WORK)/cells/asap7_cells.v
CHECK_RTL_FILES    = $(call design_files,$(CHECK_DESIGN))
CHECK_BANK_FILES   = $(call design_files,designs/gpf_bank.json)
CHECK_BANK_MACROS := sim/fakeram_256x128.v sim/fakeram_32x46.v sim/fakeram7_128x64.v
CHECK_TOP_MACROS  := $(CHECK_BANK_MACROS) sim/fakeram_256x64.v sim/fakeram7_64x256.v

.PHONY: checks-sim check-scan-bank check-scan-top check-reset-rtl check-reset-bank-rtl check-reset-bank \
  check-reset-top check-faults-sim

checks-sim: check-scan-bank check-scan-top check-reset-rtl check-reset-bank-rtl check-reset-bank check-reset-top

$(CHECK_CELLS): checks/cell_models.py
	python3 checks/cell_models.py --output $@

# $(call check_sim,TOP,FILES,WORK,OPTIONS,VERDICT_OPTIONS)
define check_sim
	mkdir -p $(3)
	$(SIM_EXE) sim $(2) --top $(1) $(4) --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
	  --cache $(3)/cache > $(3)/sim.log 2>&1; echo "exit $$?" >> $(3)/sim.log
	python3 checks/verdict.py $(3)/sim.log $(5)
endef

# SCAN SHIFT
# Every input but the clocks, scan_en and test_mode is held at 0 and the resets are
# released, so that only scan_en can open the clock gates.
scan_holds := --hold scan_en=1 --hold test_mode=1 --hold core_rst_n=1 --hold reg_rst_n=1

# $(call scan_trace,NETLIST,WORK,OPTIONS)
define scan_trace
	mkdir -p $(2)
	python3 checks/scan_chains.py $(1) $(scan_holds) --include $(2)/scan_dut.svh $(3)
endef

check-scan-bank: $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	$(call scan_trace,$(BANK_CHECK_NETLIST),$(CHECKS_WORK)/scan/gpf_bank,--clock core_clk)
	$(call check_sim,gpf_scan_tb,tests/gpf_scan_tb.sv $(BANK_CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_BANK_MACROS),$(CHECKS_WORK)/scan/gpf_bank,-nospecify +incdir+$(CHECKS_WORK)/scan/gpf_bank)

check-scan-top: $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(BANK_CHECK_LEF) $(CHECK_CELLS)
	$(call scan_trace,$(TOP_CHECK_NETLIST),$(CHECKS_WORK)/scan/gpf_top,--clock core_clk --clock reg_clk \
	  --block gpf_bank=$(BANK_CHECK_NETLIST) --lef $(BANK_CHECK_LEF))
	$(call check_sim,gpf_scan_tb,tests/gpf_scan_tb.sv $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_TOP_MACROS),$(CHECKS_WORK)/scan/gpf_top,-nospecify +incdir+$(CHECKS_WORK)/scan/gpf_top)

# RESET FROM AN UNKNOWN START
# Assertions are left out: before the reset synchronizers' outputs are known, disable iff
# sees an unknown reset and lets them fire on unknown state.
check-reset-rtl:
	$(call check_sim,gpf_reset_tb,$(CHECK_RTL_FILES) $(CHECK_TOP_MACROS) sim/ICGx1_ASAP7_75t_R.v tests/gpf_reset_tb.sv,$(CHECKS_WORK)/reset/rtl,)

check-reset-bank-rtl:
	$(call check_sim,gpf_bank_reset_tb,$(CHECK_BANK_FILES) $(CHECK_BANK_MACROS) sim/ICGx1_ASAP7_75t_R.v tests/gpf_bank_reset_tb.sv,$(CHECKS_WORK)/reset/bank_rtl,)

check-reset-bank: $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	$(call check_sim,gpf_bank_reset_tb,$(BANK_CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_BANK_MACROS) tests/gpf_bank_reset_tb.sv,$(CHECKS_WORK)/reset/bank_netlist,-nospecify)

check-reset-top: $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	$(call check_sim,gpf_reset_tb,$(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_TOP_MACROS) tests/gpf_reset_tb.sv,$(CHECKS_WORK)/reset/top_netlist,-nospecify)

# DAMAGED INPUTS
FAULTS_WORK := $(CHECKS_WORK)/faults
check-faults-sim: $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	checks/damage.sh scan_enable_cut $(BANK_CHECK_NETLIST) $(FAULTS_WORK)/scan_enable_cut.v
	$(call scan_trace,$(FAULTS_WORK)/scan_enable_cut.v,$(FAULTS_WORK)/scan_enable_cut,--clock core_clk)
	$(call check_sim,gpf_scan_tb,tests/gpf_scan_tb.sv $(FAULTS_WORK)/scan_enable_cut.v $(CHECK_CELLS) $(CHECK_BANK_MACROS),$(FAULTS_WORK)/scan_enable_cut,-nospecify +incdir+$(FAULTS_WORK)/scan_enable_cut,--expect-fail)
	checks/damage.sh root_gate_shut $(BANK_CHECK_NETLIST) $(FAULTS_WORK)/root_gate_shut.v
	$(call check_sim,gpf_bank_reset_tb,$(FAULTS_WORK)/root_gate_shut.v $(CHECK_CELLS) $(CHECK_BANK_MACROS) tests/gpf_bank_reset_tb.sv,$(FAULTS_WORK)/root_gate_shut,-nospecify,--expect-fail)
	checks/damage.sh ready_not_reset rtl/gpf_host_port.sv $(FAULTS_WORK)/ready_not_reset/gpf_host_port.sv
	$(call check_sim,gpf_reset_tb,$(subst rtl/gpf_host_port.sv,$(FAULTS_WORK)/ready_not_reset/gpf_host_port.sv,$(CHECK_RTL_FILES)) $(CHECK_TOP_MACROS) sim/ICGx1_ASAP7_75t_R.v tests/gpf_reset_tb.sv,$(FAULTS_WORK)/ready_not_reset,,--expect-fail)

# POWER ACTIVITY
# The workload run of the testbench names a peak window (power_start_ns, power_end_ns) and an
# idle window (idle_start_ns, idle_end_ns). The simulator writes activity from a start tick to
# the end of a run, so each window takes one netlist run from its start and one from its end,
# and checks/saif_window.py subtracts them. The windows come from a first run of the same
# netlists, since the routed top drained its last lines 8 cycles sooner than the RTL did
# (idle from 2806.6 ns against 2816.0), and a window taken from the RTL would then hold
# activity that is not idle.
POWER_WORK        ?= $(CHECKS_WORK)/power
POWER_RUN         ?= +test=workload +period_ns=1.176
POWER_BENCH_FILES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN))
POWER_NETLISTS     = $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS) $(CHECK_TOP_MACROS)
power_sim = $(SIM_EXE) sim $(1) $(POWER_BENCH_FILES) --top gpf_tb --timescale 1ns/1ps $(POWER_RUN) \
  --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --cache $(POWER_WORK)/cache $(2)

.PHONY: power-activity
power-activity: $(POWER_WORK)/power.saif $(POWER_WORK)/idle.saif

$(POWER_WORK)/windows.log: $(CHECK_RTL_FILES) $(POWER_BENCH_FILES)
	mkdir -p $(POWER_WORK)
	$(call power_sim,$(CHECK_RTL_FILES) $(CHECK_TOP_MACROS) sim/ICGx1_ASAP7_75t_R.v,) > $@ 2>&1 || { tail -5 $@; exit 1; }

# From an unknown start the testbench reports unknown outputs at its first edges, before the
# reset has acted, so a netlist run's windows and activity are taken whatever its verdict.
$(POWER_WORK)/netlist_windows.log: $(POWER_WORK)/windows.log $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	$(call power_sim,$(POWER_NETLISTS),-nospecify) > $@ 2>&1 || true
	grep '^FIGURE' $(POWER_WORK)/windows.log | sed 's/^/RTL     /'
	grep '^FIGURE' $@ | sed 's/^/netlist /'

# Ticks are ps, from the bench's time scale. Each activity run must place its window where
# the window run did.
$(POWER_WORK)/%.saif: $(POWER_WORK)/netlist_windows.log
	set -e; for edge in start end; do \
	  ns=$$(sed -n "s/^FIGURE $*_$${edge}_ns //p" $(POWER_WORK)/netlist_windows.log); \
	  test -n "$$ns" || { echo "FAIL  the netlist run names no $*_$${edge}_ns"; exit 1; }; \
	  tick=$$(python3 -c "print(round($$ns * 1000))"); \
	  $(call power_sim,$(POWER_NETLISTS),-nospecify --activity $(POWER_WORK)/$*_from_$$edge.saif --activity-from $$tick) \
	    > $(POWER_WORK)/$*_from_$$edge.log 2>&1 || true; \
	  test -s $(POWER_WORK)/$*_from_$$edge.saif || { tail -5 $(POWER_WORK)/$*_from_$$edge.log; exit 1; }; \
	  grep -q "^FIGURE $*_$${edge}_ns $$ns$$" $(POWER_WORK)/$*_from_$$edge.log \
	    || { echo "FAIL  the activity run does not place $*_$${edge}_ns at $$ns ns as the window run does"; exit 1; }; \
	done
	python3 checks/saif_window.py $(POWER_WORK)/$*_from_start.saif $(POWER_WORK)/$*_from_end.saif $@

# MEMORY BIST THROUGH THE TAP
# The testbench's mbist run on the netlists of both levels together, from a random start as in
# the sign-off's gate runs. checks/mbist_result.py reads each macro's result, which the bench
# takes from the TAP's status register. The damaged case has a stuck read bit in the barrier log.
MBIST_WORK ?= $(CHECKS_WORK)/mbist
MBIST_NETLISTS = $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS)

# $(call mbist_sim,FILES,WORK)
define mbist_sim
	mkdir -p $(2)
	$(SIM_EXE) sim $(1) $(POWER_BENCH_FILES) --top gpf_tb --timescale 1ns/1ps +test=mbist +period_ns=1.176 \
	  -nospecify --two-state=random:1 --two-state-module gpf_top --threads $(CHECK_SIM_THREADS) \
	  --build-threads $(CHECK_SIM_THREADS) --cache $(2)/cache > $(2)/sim.log 2>&1; echo "exit $$?" >> $(2)/sim.log
endef

.PHONY: check-mbist check-faults-mbist

check-mbist: $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	$(call mbist_sim,$(MBIST_NETLISTS) $(CHECK_TOP_MACROS),$(MBIST_WORK)/netlists)
	$(call check_run,python3 checks/mbist_result.py $(MBIST_WORK)/netlists/sim.log,$(MBIST_WORK)/netlists/result.log)

check-faults-mbist: $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(CHECK_CELLS)
	checks/damage.sh log_bit_stuck sim/fakeram_256x64.v $(FAULTS_WORK)/log_bit_stuck/fakeram_256x64.v
	$(call mbist_sim,$(MBIST_NETLISTS) $(filter-out sim/fakeram_256x64.v,$(CHECK_TOP_MACROS)) $(FAULTS_WORK)/log_bit_stuck/fakeram_256x64.v,$(FAULTS_WORK)/log_bit_stuck)
	$(call check_run,python3 checks/mbist_result.py $(FAULTS_WORK)/log_bit_stuck/sim.log,$(FAULTS_WORK)/log_bit_stuck/result.log,--expect-fail)

# FLAT STATIC IR DROP OF BOTH LEVELS
# One router session solves the top's grid and the four partition copies' own grids together,
# fed at the top's bumps. Every cell draws the power of its own level's sign-off run, and each
# SRAM also the figure of the sign-off configuration's macro_mw. The sign-off's run of the top
# lumps each partition's current at one node instead. The damaged case feeds each rail at a
# single bump point.
IR_FLAT_WORK    ?= $(CHECKS_WORK)/ir_flat
IR_FLAT_THREADS ?= 4
IR_FLAT_SUPPLY  := 0.7
IR_FLAT_CASES   := tests/cases/checks/ir_flat
IR_FLAT_LEFS     = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram7_64x256,$(ASAP7_DIR)/lef/$(macro).lef)

# Each step runs even where the one before failed, so that the verdict names what is missing.
# $(call ir_flat,SOURCES,WORK,VERDICT_OPTIONS)
define ir_flat
	rm -rf $(2) && mkdir -p $(2)
	{ python3 checks/ir_flat.py --top-def $(TOP_CHECK_RESULTS)/6_final.def --partition-def $(BANK_CHECK_RESULTS)/6_final.def \
	    $(foreach lef,$(IR_FLAT_LEFS),--lef $(lef)) --top-power $(SIGNOFF_REPORTS)/$(RELEASE_TOP_SIGNOFF)/power/instances.tsv \
	    --partition-power $(SIGNOFF_REPORTS)/gpf_bank/power/instances.tsv --config signoff/$(RELEASE_TOP_SIGNOFF).toml \
	    --config signoff/gpf_bank.toml --sources $(1) --supply $(IR_FLAT_SUPPLY) --out $(2); \
	  IR_LEFS='$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(IR_FLAT_LEFS)' IR_WORK=$(2) IR_SUPPLY=$(IR_FLAT_SUPPLY) \
	    PLATFORM_DIR=$(ASAP7_DIR) $(PNR_EXE) -threads $(IR_FLAT_THREADS) -exit checks/ir_flat.tcl > $(2)/router.log 2>&1 \
	    || tail -5 $(2)/router.log; \
	  python3 checks/ir_flat_verdict.py --power $(2)/power.tsv --voltage VDD=$(2)/VDD.voltage.csv \
	    --voltage VSS=$(2)/VSS.voltage.csv --log $(2)/router.log --junctions $(2)/junctions.tsv \
	    --supply $(IR_FLAT_SUPPLY); } > $(2)/ir_flat.log 2>&1; \
	  echo "exit $$?" >> $(2)/ir_flat.log
	python3 checks/verdict.py $(2)/ir_flat.log $(3)
endef

.PHONY: check-ir-flat check-faults-ir-flat

check-ir-flat:
	$(call ir_flat,signoff/$(RELEASE_TOP_SIGNOFF).toml,$(IR_FLAT_WORK),)

check-faults-ir-flat:
	$(call ir_flat,$(IR_FLAT_CASES)/one_bump.toml,$(FAULTS_WORK)/ir_flat,--expect-fail)

# REGISTER FATES
# The synthesis step's record check must pass a good record and fail one with a joined
# register or a line it cannot read.
FATE_CASES := tests/cases/checks/register_fates

.PHONY: check-faults-synth
check-faults-synth:
	$(call check_run,python3 tools/register_fates.py $(FATE_CASES)/good.tsv $(FATE_CASES)/good_stored.tsv,$(FAULTS_WORK)/fates_good.log)
	$(call check_run,python3 tools/register_fates.py $(FATE_CASES)/merged.tsv $(FATE_CASES)/good_stored.tsv,$(FAULTS_WORK)/fates_merged.log,--expect-fail)
	! python3 tools/register_fates.py $(FATE_CASES)/unread.tsv $(FATE_CASES)/good_stored.tsv > $(FAULTS_WORK)/fates_unread.log 2>&1
	grep 'unread line' $(FAULTS_WORK)/fates_unread.log

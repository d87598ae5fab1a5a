# SIMULATIONS OF THE PROJECT CHECKS

CHECK_SIM_THREADS ?= 3
CHECK_CELLS       := $(CHECKS_WORK)/cells/asap7_cells.v
CHECK_RTL_FILES    = $(call design_files,design.json)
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
POWER_BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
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

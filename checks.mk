# NETLISTS AND REPORTS
# The placed netlists of the CI flow, unless others are named on the command line, such as
# BANK_CHECK_NETLIST=.../6_final.v. The simulations are in tools/checks.mk.
CHECKS_WORK        ?= $(BUILD)/checks
BANK_CHECK_RESULTS := $(BUILD)/gpf_bank/flow/results/asap7/gpf_bank/base
TOP_CHECK_RESULTS   = $(RELEASE_TOP_RESULTS)
BANK_CHECK_NETLIST ?= $(BANK_CHECK_RESULTS)/3_3_place_gp.v
TOP_CHECK_NETLIST  ?= $(BUILD)/gpf_top/flow/results/asap7/gpf_top/base/3_3_place_gp.v
CHECK_DESIGN       ?= design.json
BANK_CHECK_LEF     ?= $(BUILD)/gpf_bank/views/gpf_bank.lef
SIGNOFF_REPORTS    ?= $(BUILD)/signoff

.PHONY: checks-static check-slvt-bank check-slvt-top check-gating-bank check-gating-top check-ir check-ir-top check-drc-nested check-faults-static

checks-static: check-slvt-bank check-slvt-top check-gating-bank check-gating-top check-ir

# $(call check_run,COMMAND,LOG,VERDICT_OPTIONS)
define check_run
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; echo "exit $$?" >> $(2)
	python3 checks/verdict.py $(2) $(3)
endef

# SLVT SHARE
check-slvt-bank: $(BANK_CHECK_NETLIST)
	$(call check_run,python3 checks/slvt_share.py $(BANK_CHECK_NETLIST),$(CHECKS_WORK)/slvt/gpf_bank.log)

check-slvt-top: $(TOP_CHECK_NETLIST) $(BANK_CHECK_NETLIST) $(BANK_CHECK_LEF)
	$(call check_run,python3 checks/slvt_share.py $(TOP_CHECK_NETLIST) --block gpf_bank=$(BANK_CHECK_NETLIST) \
	  --lef $(BANK_CHECK_LEF),$(CHECKS_WORK)/slvt/gpf_top.log)

# FLOPS BEHIND CLOCK GATES
check-gating-bank: $(BANK_CHECK_NETLIST)
	$(call check_run,python3 checks/clock_gating.py $(BANK_CHECK_NETLIST),$(CHECKS_WORK)/gating/gpf_bank.log)

check-gating-top: $(TOP_CHECK_NETLIST) $(BANK_CHECK_LEF)
	$(call check_run,python3 checks/clock_gating.py $(TOP_CHECK_NETLIST) --lef $(BANK_CHECK_LEF),$(CHECKS_WORK)/gating/gpf_top.log)

# IR DROP OF BOTH LEVELS
ir_reports = --top $(1)/$(2)/report.json --partition $(1)/gpf_bank/report.json

check-ir:
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(SIGNOFF_REPORTS),$(RELEASE_TOP_SIGNOFF)),$(CHECKS_WORK)/ir/total.log)

# THE TOP'S OWN NODES
# The sign-off lumps each partition's whole current into one node at the partition's centre,
# so the worst drop of every other node of the top's run gives the top's own figure. The partitions' own drop is judged in their own runs.
IR_PARTITIONS := --partition u_bank0 --partition u_bank1 --partition u_bank2 --partition u_bank3

check-ir-top:
	$(call check_run,python3 checks/ir_nodes.py $(SIGNOFF_REPORTS)/$(RELEASE_TOP_SIGNOFF)/ir $(IR_PARTITIONS),$(CHECKS_WORK)/ir/top_nodes.log)

# DRC MARKERS ON THE PARTITIONS' SRAM PINS
# The top's deck draws a black box's LEF pins only where the top's own DEF places it, so the
# SRAMs inside each partition's GDS are empty there (signoff/pending). Every marker of the
# listed rule must then lie on such an SRAM's pin, where the partition's own run drew it.
DRC_NESTED_RULE := M4.W.3
BANK_SRAM_LEFS  := $(foreach macro,fakeram_256x128 fakeram_32x46 fakeram7_128x64,--lef $(ASAP7_DIR)/lef/$(macro).lef)
drc_nested = python3 checks/drc_nested.py $(1) --rule $(DRC_NESTED_RULE) --top-def $(2) --partition gpf_bank=$(3) $(BANK_SRAM_LEFS)

check-drc-nested:
	$(call check_run,$(call drc_nested,$(SIGNOFF_REPORTS)/$(RELEASE_TOP_SIGNOFF)/drc/violations.txt,$(TOP_CHECK_RESULTS)/6_final.def,$(BANK_CHECK_RESULTS)/6_final.def),$(CHECKS_WORK)/drc/nested.log)

# DAMAGED INPUTS
# Each check must fail on its own damaged copy of a good input. The IR and power cases are
# small reports of our own, and the ones within the limits must pass.
FAULTS_WORK := $(CHECKS_WORK)/faults
IR_CASES    := tests/cases/checks/ir
POWER_CASES := tests/cases/checks/power
DRC_CASES   := tests/cases/checks/drc_nested
power_cases = --peak $(POWER_CASES)/peak.txt --idle $(POWER_CASES)/$(1).txt

check-faults-static: $(BANK_CHECK_NETLIST)
	checks/damage.sh slvt $(BANK_CHECK_NETLIST) $(FAULTS_WORK)/slvt.v
	$(call check_run,python3 checks/slvt_share.py $(FAULTS_WORK)/slvt.v,$(FAULTS_WORK)/slvt.log,--expect-fail)
	checks/damage.sh root_gate_open $(BANK_CHECK_NETLIST) $(FAULTS_WORK)/root_gate_open.v
	$(call check_run,python3 checks/clock_gating.py $(FAULTS_WORK)/root_gate_open.v,$(FAULTS_WORK)/root_gate_open.log,--expect-fail)
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(IR_CASES)/within,gpf_top),$(FAULTS_WORK)/ir_within.log)
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(IR_CASES)/by_rail,gpf_top),$(FAULTS_WORK)/ir_by_rail.log)
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(IR_CASES)/over,gpf_top),$(FAULTS_WORK)/ir_over.log,--expect-fail)
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(IR_CASES)/no_figure,gpf_top),$(FAULTS_WORK)/ir_no_figure.log,--expect-fail)
	$(call check_run,python3 checks/ir_total.py $(call ir_reports,$(IR_CASES)/missing,gpf_top),$(FAULTS_WORK)/ir_missing.log,--expect-fail)
	$(call check_run,python3 checks/ir_nodes.py $(IR_CASES)_nodes/within --partition u_bank0,$(FAULTS_WORK)/ir_nodes_within.log)
	$(call check_run,python3 checks/ir_nodes.py $(IR_CASES)_nodes/over --partition u_bank0,$(FAULTS_WORK)/ir_nodes_over.log,--expect-fail)
	$(call check_run,python3 checks/ir_nodes.py $(IR_CASES)_nodes/no_partition --partition u_bank0,$(FAULTS_WORK)/ir_nodes_no_partition.log,--expect-fail)
	$(call check_run,$(call drc_nested,$(DRC_CASES)/on_pins.txt,$(DRC_CASES)/top.def,$(DRC_CASES)/bank.def),$(FAULTS_WORK)/drc_on_pins.log)
	$(call check_run,$(call drc_nested,$(DRC_CASES)/off_pin.txt,$(DRC_CASES)/top.def,$(DRC_CASES)/bank.def),$(FAULTS_WORK)/drc_off_pin.log,--expect-fail)
	$(call check_run,$(call drc_nested,$(DRC_CASES)/outside.txt,$(DRC_CASES)/top.def,$(DRC_CASES)/bank.def),$(FAULTS_WORK)/drc_outside.log,--expect-fail)
	$(call check_run,$(call drc_nested,$(DRC_CASES)/no_marker.txt,$(DRC_CASES)/top.def,$(DRC_CASES)/bank.def),$(FAULTS_WORK)/drc_no_marker.log,--expect-fail)
	$(call check_run,python3 checks/power_ratio.py $(call power_cases,idle_low),$(FAULTS_WORK)/power_idle_low.log)
	$(call check_run,python3 checks/power_ratio.py $(call power_cases,idle_high),$(FAULTS_WORK)/power_idle_high.log,--expect-fail)
	$(call check_run,python3 checks/power_ratio.py $(call power_cases,truncated),$(FAULTS_WORK)/power_truncated.log,--expect-fail)
	$(call check_run,python3 checks/power_ratio.py $(call power_cases,unannotated),$(FAULTS_WORK)/power_unannotated.log,--expect-fail)

# IDLE AGAINST PEAK POWER
# Activity comes from tools/checks.mk (power-activity). Parasitics are read where POWER_SPEF
# names them as pairs of an instance path (- for the top) and a SPEF file, and a netlist
# without them is timed with pin loads alone.
TIMER_EXE   ?= sta
POWER_WORK  ?= $(CHECKS_WORK)/power
POWER_LIBS   = $(call asap7_libs,RVT LVT SLVT,TT) \
  $(foreach macro,fakeram_256x128 fakeram_32x46 fakeram7_128x64 fakeram_256x64 fakeram7_64x256,$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
POWER_SPEF  ?=

.PHONY: check-power
check-power: $(POWER_WORK)/power_report.log $(POWER_WORK)/idle_report.log
	$(call check_run,python3 checks/power_ratio.py --peak $(POWER_WORK)/power_report.log --idle $(POWER_WORK)/idle_report.log,$(POWER_WORK)/ratio.log)

$(POWER_WORK)/%_report.log: $(POWER_WORK)/%.saif
	python3 checks/saif_activity.py $< --scope gpf_tb/dut --clock core_clk --period 1.176 --output $(POWER_WORK)/$*_activity.tcl
	LIBS='$(POWER_LIBS)' NETLISTS='$(BANK_CHECK_NETLIST) $(TOP_CHECK_NETLIST)' TOP=gpf_top \
	  CLOCKS='core_clk 1.176 reg_clk 10 tck 40' ACTIVITY=$(POWER_WORK)/$*_activity.tcl SPEF='$(POWER_SPEF)' \
	  $(TIMER_EXE) -no_init -exit checks/power.tcl > $@ 2>&1 || { tail -5 $@; exit 1; }

# CELLS, REGISTERS AND INVERTERS
# Counts of each level's netlist at synthesis, after placement and when routed, with the
# inverters by what drives them (runs/sizing.rst). A report, not a check.
SIZING_WORK := $(CHECKS_WORK)/sizing
sizing_keep  = $(foreach pattern,$(1),--keep '$(pattern)')

.PHONY: report-inverters
report-inverters:
	mkdir -p $(SIZING_WORK)
	set -e; for stage in synth/gpf_bank.v flow/results/asap7/gpf_bank/base/3_place.def flow/results/asap7/gpf_bank/base/6_final.v; do \
	  echo "== gpf_bank $$stage"; python3 checks/inverters.py $(BUILD)/gpf_bank/$$stage $(call sizing_keep,$(BANK_KEEP_POLARITY)); \
	done | tee $(SIZING_WORK)/gpf_bank.txt
	set -e; for stage in synth/gpf_top.v flow/results/asap7/gpf_top/base/3_place.def flow/results/asap7/gpf_top/base/6_final.v; do \
	  echo "== gpf_top $$stage"; python3 checks/inverters.py $(BUILD)/gpf_top/$$stage $(call sizing_keep,$(TOP_KEEP_POLARITY)) --lef $(BANK_CHECK_LEF); \
	done | tee $(SIZING_WORK)/gpf_top.txt

# FLAT TIMING ON DAMAGED CONSTRAINTS
# The functional mode is timed flat on copies of the top's constraints with one fault each,
# at the corner where it shows. A core period of 1000 ps must fail setup at SS, and 100 ps of
# core_clk hold uncertainty must fail hold at FF, each with the other check passing. The hold
# case's report without its hold line must fail for the missing figure.
FLAT_FAULTS_WORK = $(FAULTS_WORK)/flat_timing

.PHONY: check-faults-flat
check-faults-flat:
	rm -rf $(FLAT_FAULTS_WORK)
	checks/damage_constraints.sh short_period constraints $(FLAT_FAULTS_WORK)/short_period
	$(call top_flat_session,func,SS,$(FLAT_FAULTS_WORK)/short_period/gpf_top_func.sdc,$(FLAT_FAULTS_WORK)/short_period/flat_func_SS.txt)
	$(call check_run,python3 checks/flat_timing_verdict.py --folder $(FLAT_FAULTS_WORK)/short_period --modes func --corners SS,$(FLAT_FAULTS_WORK)/short_period/verdict.log,--expect-fail)
	grep '^FAIL  setup func SS: ' $(FLAT_FAULTS_WORK)/short_period/verdict.log
	grep '^pass  hold func SS: ' $(FLAT_FAULTS_WORK)/short_period/verdict.log

	checks/damage_constraints.sh hold_margin constraints $(FLAT_FAULTS_WORK)/hold_margin
	$(call top_flat_session,func,FF,$(FLAT_FAULTS_WORK)/hold_margin/gpf_top_func.sdc,$(FLAT_FAULTS_WORK)/hold_margin/flat_func_FF.txt)
	$(call check_run,python3 checks/flat_timing_verdict.py --folder $(FLAT_FAULTS_WORK)/hold_margin --modes func --corners FF,$(FLAT_FAULTS_WORK)/hold_margin/verdict.log,--expect-fail)
	grep '^FAIL  hold func FF: ' $(FLAT_FAULTS_WORK)/hold_margin/verdict.log
	grep '^pass  setup func FF: ' $(FLAT_FAULTS_WORK)/hold_margin/verdict.log

	mkdir -p $(FLAT_FAULTS_WORK)/no_figure
	sed '/^flat func FF hold /d' $(FLAT_FAULTS_WORK)/hold_margin/flat_func_FF.txt > $(FLAT_FAULTS_WORK)/no_figure/flat_func_FF.txt
	$(call check_run,python3 checks/flat_timing_verdict.py --folder $(FLAT_FAULTS_WORK)/no_figure --modes func --corners FF,$(FLAT_FAULTS_WORK)/no_figure/verdict.log,--expect-fail)
	grep '^FAIL  hold func FF: no figure' $(FLAT_FAULTS_WORK)/no_figure/verdict.log

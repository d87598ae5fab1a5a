# SYNTHESIS, PLACE AND ROUTE, EQUIVALENCE AND SIMULATION TOOLS

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= /usr/local/bin/laypnr
EQUIV_EXE   ?= eqcheck
SIM_EXE     ?= poppy
PICTURE_EXE ?= openroad

SYNTH_THREADS ?= 4
FLOW_THREADS  ?= 4
ASAP7_DIR     ?= $(FLOW_HOME)/platforms/asap7

# Files of a level's design description, as a list of words.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# SYNTHESIS
# The register record names each register's fate. A register that synthesis joined with
# another ends the step, since the sign-off's RTL check and the scan chains need every one.
# The register policy is free unless named (tools/synth.tcl).
# $(call synthesize,TOP,FILES,SDC,OUT,VT,MACROS,BLACKBOXES,EXTRA_LIBS,ALLOWED_CELLS,KEEP_POLARITY[,POLICY])
define synthesize
	mkdir -p $(4)
	$(SYNTH_EXE) tools/synth.tcl top $(1) files '$(2)' sdc $(3) out $(4) \
	  libdir $(ASAP7_DIR)/lib/NLDM lefdir $(ASAP7_DIR)/lef vt '$(5)' macros '$(6)' \
	  blackbox '$(7)' extra_libs '$(8)' allow '$(9)' keep_polarity '$(10)' policy $(or $(11),free) threads $(SYNTH_THREADS) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001|Register policy|keep their polarity' $(4)/synth.log
	python3 tools/register_fates.py $(4)/registers.tsv $(4)/stored.tsv
endef

# PLACE AND ROUTE
# The stock flow of the kit runs with the router as its engine. The netlist and SDC go in as
# the flow's synthesis results, and -o, with the paths as the flow names them, keeps the flow
# from making them again. Since -o also hides their changes from later stages, a new netlist
# or SDC removes the first database, and the flow starts again from there.
# $(call run_flow,LEVEL,CONFIG,NETLIST,SDC,WORK,TARGETS)
flow_results = $(abspath $(2))/results/asap7/$(1)/base
define run_flow
	mkdir -p $(call flow_results,$(1),$(5))
	for pair in $(3):1_2_yosys.v $(4):1_2_yosys.sdc; do \
	  if ! cmp -s $${pair%%:*} $(call flow_results,$(1),$(5))/$${pair##*:}; then \
	    cp $${pair%%:*} $(call flow_results,$(1),$(5))/$${pair##*:}; \
	    rm -f $(call flow_results,$(1),$(5))/1_synth.odb; \
	  fi; \
	done
	$(MAKE) --no-print-directory -C $(5) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(2)) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) SYNTH_NETLIST_FILES=$(abspath $(3)) $(PNR_SETTINGS_$(1)) \
	  -o results/asap7/$(1)/base/1_2_yosys.v -o results/asap7/$(1)/base/1_2_yosys.sdc $(6)
endef

# The router's own settings by level, as a hook of the flow.
# At the top, laypnr's repair buffers every net that runs into or over a partition against
# crosstalk, which no limit asks for: 21,000 buffers at the first global route, with
# -186 ps of hold and 3,200 tracks of overflow. router_top.tcl turns its noise cures off.
# PNR_AIM_PARTS on the flow's command line did not reach the steps.
# The top's final hook takes the router's own steps of its ECO from eco_top.tcl.
PNR_SETTINGS_gpf_top = PRE_MACRO_PLACE_TCL=$(abspath tools/router_top.tcl) ECO_ROUTE_TCL=$(abspath tools/eco_top.tcl)

# ROUTER SCRIPTS
# A layout script of the project in one router session; its inputs come as variables.
# $(call run_script,SCRIPT,LOG)
run_script = $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# FLAT TIMING
# Both levels' routed netlists and parasitics in one router session for each mode and corner.
# A session that fails leaves no report behind, so that the verdict finds it missing. The
# blank line ends each call, so that calls can follow one another in a loop.
# $(call flat_timing,SCRIPT,MODE,CORNER,VT,MACROS,TOP_NETLIST,TOP_SPEF,BANK_NETLIST,BANK_SPEF,SDC,REPORT)
define flat_timing
	mkdir -p $(dir $(11)) && rm -f $(11)
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS='$(call asap7_libs,$(4),$(3)) $(foreach macro,$(5),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
	  TOP_NETLIST=$(6) TOP_SPEF=$(7) BANK_NETLIST=$(8) BANK_SPEF=$(9) FLAT_SDC=$(10) FLAT_REPORT=$(11) \
	  $(PNR_EXE) -threads $(FLOW_THREADS) -exit $(1) > $(11:.txt=.log) 2>&1 || { tail -5 $(11:.txt=.log); rm -f $(11); }

endef

# PICTURES
# The router draws no picture, so the placed DEF goes through OpenROAD's viewer, and the
# image is cut to 16 colours to stay small in the repository. A script that draws larger
# names the kept size as the fifth word (600x, say).
# $(call draw,SCRIPT,DEF,PNG,LEFS[,SIZE])
define draw
	mkdir -p $(dir $(3))
	QT_QPA_PLATFORM=offscreen DEF=$(2) PNG=$(BUILD)/$(notdir $(3)) LEFS='$(4)' \
	  $(PICTURE_EXE) -exit -no_init $(1) > $(BUILD)/$(notdir $(3)).log 2>&1
	convert $(BUILD)/$(notdir $(3)) $(if $(5),-resize $(5)) -colors 16 $(3)
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one below. Scan is held off, and the scan outputs, which the
# RTL ties low, come off both designs. The job's wall budget is 900 s unless named.
# A level with partitions takes them as black boxes. BOX_PINS (MODULE/PIN) names input pins
# of a box that come off both designs and the box list. The synthesis stages, which guide
# the search, get the same box list, since without it the checker reads no stage.
# With several clocks the control rule wants a partner of its own for every register at a
# crossing, which a register named after a port lacks (cfg_rdata), so the rule is off there
# and the sign-off's crossing check covers those paths.
# $(call prove,TOP,FILES,NETLIST,STAGES,OUT,VT,MACROS,CLOCKS[,BOXES,BOX_PINS,BUDGET])
equiv_libs = $(foreach vt,$(2),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(1),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
define prove
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(call equiv_libs,$(7),$(6)),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) \
	  --remove-port scan_out --findings $(5)/in/$(1)_ref.found -o $(5)/in/$(1)_ref.v $(2) > $(5)/ref.log 2>&1
	python3 tools/remove_ports.py $(3) $(5)/in/$(1).v scan_out
	cp -r $(4) $(5)/in/stages
	$(foreach item,$(10),$(foreach file,$(1)_ref.v $(1)_ref.v.boxes $(1).v, \
	  python3 tools/remove_box_pins.py $(5)/in/$(file) $(5)/in/$(file) $(subst /, ,$(item)) &&)) true
	$(if $(9),for stage in $(5)/in/stages/*.v; do \
	  $(foreach item,$(10),python3 tools/remove_box_pins.py $$stage $$stage $(subst /, ,$(item)) > /dev/null &&) \
	  cat $(5)/in/$(1)_ref.v.boxes >> $$stage || exit 1; done)
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(FLOW_THREADS)|' -e 's|@BUDGET@|$(or $(11),900)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(call equiv_libs,$(7),$(6)),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(8),'$(clock)'))|" tools/eqcheck.yaml > $(5)/job.yaml
	$(if $(word 2,$(8)),echo 'control_rule: off' >> $(5)/job.yaml)
	cd $$(realpath $(5)) && start=$$(date +%s); $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -h 'Verdict' equiv.log; echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status
endef
comma := ,
space := $(subst ,, )

# CI CHECKS OF A PLACED LEVEL
# The router's run record fails on an unclocked register, an unconstrained endpoint, a
# broken supply or an illegal macro, and --no-guess stops at a constraint that matches nothing.
# $(call check_placed,DB,SDC,VT,MACROS,RECORD)
define check_placed
	LIBS='$(call equiv_libs,$(4),$(3))' DB=$(1) SDC=$(2) \
	  $(PNR_EXE) -exit --run-record $(5) --no-guess tools/ci_check.tcl > $(5:.json=.log) 2>&1 \
	  || { grep -E 'ERROR|fail' $(5:.json=.log); exit 1; }
	grep 'The run ends' $(5:.json=.log)
endef

# PARTITION VIEWS
# The kit's Liberty of one corner, and the views of a placed or routed partition, one router
# session a corner. The views are written to a side folder, and each replaces the one in
# use only when its content differs, since the top's flow follows their dates.
# $(call asap7_libs,VT,CORNER)
asap7_dates = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
asap7_libs = $(foreach vt,$(1),$(foreach pair,$(asap7_dates),$(wildcard \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst :, ,$(pair)))_$(vt)_$(2)_nldm_$(word 2,$(subst :, ,$(pair))).lib*)))
# $(call write_views,SCRIPT,DB,SDC,VT,MACROS,OUT)
define write_views
	rm -rf $(6)/written && mkdir -p $(6)/written
	$(foreach corner,SS TT FF,LIBS='$(call asap7_libs,$(4),$(corner)) $(foreach macro,$(5),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)' \
	  DB=$(2) SDC=$(3) OUT=$(6)/written VIEW_CORNER=$(corner) ABSTRACT=$(if $(filter SS,$(corner)),1,0) PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_EXE) -exit $(1) > $(6)/views_$(corner).log 2>&1 || { tail -5 $(6)/views_$(corner).log; exit 1; };)
	for view in $(6)/written/*; do \
	  if cmp -s $$view $(6)/$$(basename $$view); then echo "unchanged $$(basename $$view)"; \
	  else mv $$view $(6)/; echo "changed $$(basename $$view)"; fi; done
endef

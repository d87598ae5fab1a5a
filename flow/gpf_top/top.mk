# TOP LEVEL: SYNTHESIS, LAYOUT, SIGN-OFF AND FLAT TIMING

TOP_DESIGN  := design.json
TOP_FILES    = $(call design_files,$(TOP_DESIGN))
TOP_SDC     := constraints/gpf_top.sdc
TOP_CONFIG  := flow/gpf_top/config.mk
TOP_BUILD   := $(BUILD)/gpf_top
TOP_SYNTH   := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/gpf_top.v
TOP_MACROS  := fakeram_256x64 fakeram7_64x256
TOP_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *?= *//p' $(TOP_CONFIG))
TOP_FLOW    := $(TOP_BUILD)/flow
TOP_RESULTS  = $(call flow_results,gpf_top,$(TOP_FLOW))

# RELEASED TOP
# Flat timing, the bump check, the own checks and the hand-off take the released top. The
# Makefile names another when a release is an ECO on this flow's layout.
RELEASE_TOP_RESULTS ?= $(TOP_RESULTS)
RELEASE_TOP_SIGNOFF ?= gpf_top
RELEASE_TOP_TARGET  ?= top-gds

# The partition's abstract and timing views, from the partition's flow unless named.
export BANK_VIEWS ?= $(abspath $(BUILD)/gpf_bank/views)
TOP_LEFS     = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $(BANK_VIEWS)/gpf_bank.lef

.PHONY: top-synth top-equiv top-equiv-routed top-global top-place top-cts top-grt top-route top-gds handoff top-signoff \
  top-flat-timing top-bump-sources top-bump-check top-early top-early-synth top-picture top-routed-picture

# SYNTHESIS
# The partitions are black boxes, timed by their slow view once it exists. The TAP's flops
# clear on trst_n, and its TDO flop takes the falling edge, so both kinds are allowed.
TOP_BANK_LIB  = $(wildcard $(BANK_VIEWS)/gpf_bank_SS.lib)
TOP_TAP_CELLS = DFFASRHQNx1_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R

top-synth: $(TOP_NETLIST)

# Every register of the top keeps its name and its own value, so that the sign-off's RTL
# check pairs it one to one instead of leaving its points to random runs. Stored complements
# saved under 2% of the top's routed cell area, since its registers drive long wires that
# the repair buffers either way.
TOP_REGISTER_POLICY := keep

# The top reads the partition's abstract and its timing views. Their digests stand in a file
# that is written again only when a view's content changes, so a new view rebuilds the top
# from synthesis on, and views that were written again unchanged rebuild nothing.
TOP_BANK_DIGEST    := $(TOP_BUILD)/bank_views.sha256
TOP_BANK_VIEW_FILES = $(BANK_VIEWS)/gpf_bank.lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/gpf_bank_$(corner).lib)

.PHONY: top-bank-digest-always
$(TOP_BANK_DIGEST): top-bank-digest-always
	mkdir -p $(dir $@)
	for view in $(TOP_BANK_VIEW_FILES); do \
	  if [ -f $$view ]; then echo "$$(sha256sum < $$view | cut -d' ' -f1) $$(basename $$view)"; \
	  else echo "absent $$(basename $$view)"; fi; done > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "partition views changed"; cat $@; fi

$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) tools/synth.tcl tools/register_fates.py flow/gpf_top/top.mk $(TOP_BANK_DIGEST)
	$(call synthesize,gpf_top,$(TOP_FILES),$(TOP_SDC),$(TOP_SYNTH),$(TOP_VT),$(TOP_MACROS),gpf_bank,$(TOP_BANK_LIB),$(TOP_TAP_CELLS),,$(TOP_REGISTER_POLICY))

# STAGES AND THEIR INPUTS
# The flow follows its databases, not its hooks or the partition's views, so a stage's
# database goes when one of its inputs is newer, and that stage and the ones after it run
# again. The partition's views enter through their digest file.
TOP_STAGE_INPUTS = \
  2_1_floorplan.odb:flow/gpf_top/config.mk,flow/gpf_top/floorplan.tcl,flow/gpf_top/scan_swap.tcl,$(TOP_BANK_DIGEST) \
  2_2_floorplan_macro.odb:flow/gpf_top/macros.tcl,tools/router_top.tcl \
  2_3_floorplan_tapcell.odb:flow/gpf_top/tapcell.tcl \
  2_4_floorplan_pdn.odb:flow/gpf_top/pdn.tcl \
  3_1_place_gp_skip_io.odb:flow/gpf_top/scan_stitch.tcl \
  3_2_place_iop.odb:flow/gpf_top/pins.tcl \
  3_3_place_gp.odb:flow/gpf_top/write_global.tcl \
  3_5_place_dp.odb:flow/gpf_top/placed.tcl \
  4_1_cts.odb:flow/gpf_top/cts_pre.tcl,flow/gpf_top/cts_post.tcl,flow/gpf_top/scan_restitch.tcl \
  5_1_grt.odb:flow/gpf_top/grt_pre.tcl \
  6_1_fill.odb:flow/gpf_top/final_pre.tcl,tools/eco_top.tcl
define top_restart
	$(foreach entry,$(TOP_STAGE_INPUTS),for input in $(subst $(comma), ,$(lastword $(subst :, ,$(entry)))); do \
	  if [ $$input -nt $(TOP_RESULTS)/$(firstword $(subst :, ,$(entry))) ]; then \
	    rm -f $(TOP_RESULTS)/$(firstword $(subst :, ,$(entry))); fi; done;)
endef

# EQUIVALENCE
# The synthesized and the routed netlist against the RTL, with each partition a black box.
# The chains drive the partitions' scan_in pins in the routed netlist, where the RTL wires
# them to the top's scan inputs. Those four box pins come off both designs, because the
# partition's own proof holds scan_en at 0, and there its function reads no scan_in. Every
# other pin of the box stays a compare point.
TOP_CLOCKS       := core_clk reg_clk tck
TOP_EQUIV_BUDGET := 1800

top-equiv: $(TOP_NETLIST)
	$(call prove,gpf_top,$(TOP_FILES),$(TOP_NETLIST),$(TOP_SYNTH)/stages,$(TOP_BUILD)/equiv,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

top-equiv-routed: top-gds
	$(call prove,gpf_top,$(TOP_FILES),$(TOP_RESULTS)/6_final.v,$(TOP_SYNTH)/stages,$(TOP_BUILD)/equiv_routed,$(TOP_VT),$(TOP_MACROS),$(TOP_CLOCKS),gpf_bank,gpf_bank/scan_in,$(TOP_EQUIV_BUDGET))

# PLACEMENT
top-global: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),3_3_place_gp)

top-place: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),place)

# CLOCK TREE, ROUTING AND GDS
top-cts: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),cts)

top-grt: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),grt)

top-route: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),route)

top-gds: $(TOP_NETLIST)
	$(top_restart)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),finish)

top-picture:
	$(call draw,flow/common/picture.tcl,$(TOP_RESULTS)/3_place.def,runs/gpf_top/placed.png,$(TOP_LEFS))

# The port groups are marked along the die edges, since their pins are far below a pixel.
top-routed-picture:
	$(call draw,flow/gpf_top/picture.tcl,$(TOP_RESULTS)/6_final.def,runs/gpf_top/routed.png,$(TOP_LEFS),600x)
	python3 flow/common/port_marks.py $(TOP_RESULTS)/6_final.def runs/gpf_top/routed.png

# HAND-OFF
# One folder for chip integration: each level's views, the sign-off command's timing and IR
# reports, flat timing, the clocks at the top's port registers, and the results of the own
# checks on the routed netlists. Reports are copied as their runs wrote them, and the
# manifest names the target that made each file. Any file that a run did not make fails
# the target, and so does a report older than its layout.
HANDOFF         := $(BUILD)/handoff
HANDOFF_LEVELS  := gpf_bank gpf_top
HANDOFF_MODES   := func shift mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMING  := setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width
HANDOFF_GROUPS  := host host_* media media_* register cfg_* tap tap_* scan scan_in*,scan_out*

handoff_results_gpf_bank = $(BANK_RESULTS)
handoff_results_gpf_top  = $(RELEASE_TOP_RESULTS)
handoff_route_gpf_bank  := bank-gds
handoff_route_gpf_top    = $(RELEASE_TOP_TARGET)
handoff_report_gpf_bank := gpf_bank
handoff_report_gpf_top   = $(RELEASE_TOP_SIGNOFF)
handoff_libs_gpf_bank    = $(call asap7_libs,$(BANK_VT),$(1)) $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
handoff_libs_gpf_top     = $(call asap7_libs,$(TOP_VT),$(1)) $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib) \
  $(BANK_VIEWS)/gpf_bank_$(1).lib
handoff_sdc_gpf_bank    := $(BANK_SDC)
handoff_sdc_gpf_top     := $(TOP_SDC)

# Each item is FILE:SOURCE:TARGET:KIND:LAYOUT, with FILE in the folder and SOURCE - for a
# file that this target writes. A view must not be empty, an excerpt keeps the rows of
# the sign-off's path table that start or end at a port, and a copied report must be
# newer than LAYOUT.
handoff_item = $(strip $(1)):$(strip $(2)):$(strip $(3)):$(strip $(4)):$(strip $(5))

# $(call handoff_signoff,LEVEL)
handoff_signoff = \
  $(call handoff_item,signoff/$(1)/report.json,$(SIGNOFF_REPORTS)/$(handoff_report_$(1))/report.json,signoff-$(handoff_report_$(1)),report,$(handoff_results_$(1))/6_final.odb) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(foreach report,$(HANDOFF_TIMING),$(call handoff_item,signoff/$(1)/timing/$(mode)/$(corner)/$(report).rpt, \
      $(SIGNOFF_REPORTS)/$(handoff_report_$(1))/timing/$(mode)/$(corner)/$(report).rpt,signoff-$(handoff_report_$(1)),report,$(handoff_results_$(1))/6_final.odb)) \
    $(call handoff_item,signoff/$(1)/timing/$(mode)/$(corner)/ports.tsv, \
      $(SIGNOFF_REPORTS)/$(handoff_report_$(1))/timing/$(mode)/$(corner)/sta.tsv,signoff-$(handoff_report_$(1)),excerpt,$(handoff_results_$(1))/6_final.odb))) \
  $(foreach rail,VDD VSS,$(foreach file,$(rail).log $(rail).voltage.csv,$(call handoff_item,signoff/$(1)/ir/$(file), \
    $(SIGNOFF_REPORTS)/$(handoff_report_$(1))/ir/$(file),signoff-$(handoff_report_$(1)),report,$(handoff_results_$(1))/6_final.odb)))

# $(call handoff_views,LEVEL)
handoff_views = \
  $(foreach suffix,gds v spef,$(call handoff_item,$(1)/$(1).$(suffix),$(handoff_results_$(1))/6_final.$(suffix),$(handoff_route_$(1)),view,-))

HANDOFF_COPIES = \
  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_signoff,$(level))) \
  $(foreach view,gpf_bank.lef $(foreach corner,$(HANDOFF_CORNERS),gpf_bank_$(corner).lib), \
    $(call handoff_item,gpf_bank/$(view),$(BANK_VIEWS)/$(view),bank-views,view,$(BANK_RESULTS)/6_final.odb)) \
  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call handoff_item,flat/flat_$(mode)_$(corner).txt, \
    $(TOP_FLAT)/flat_$(mode)_$(corner).txt,top-flat-timing,report,$(RELEASE_TOP_RESULTS)/6_final.odb))) \
  $(foreach file,ir_flat.log router.log VDD.voltage.csv VSS.voltage.csv VDD.vsrc VSS.vsrc, \
    $(call handoff_item,checks/ir_flat/$(file),$(IR_FLAT_WORK)/$(file),check-ir-flat,report,$(RELEASE_TOP_RESULTS)/6_final.odb)) \
  $(call handoff_item,checks/ir/total.log,$(CHECKS_WORK)/ir/total.log,check-ir,report,$(SIGNOFF_REPORTS)/$(RELEASE_TOP_SIGNOFF)/report.json) \
  $(call handoff_item,checks/ir/top_nodes.log,$(CHECKS_WORK)/ir/top_nodes.log,check-ir-top,report,$(SIGNOFF_REPORTS)/$(RELEASE_TOP_SIGNOFF)/report.json) \
  $(foreach file,sim.log result.log,$(call handoff_item,checks/mbist/$(file),$(MBIST_WORK)/netlists/$(file),check-mbist,report,$(RELEASE_TOP_RESULTS)/6_final.v)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach file,sim.log scan_dut.svh,$(call handoff_item,checks/scan/$(level)/$(file), \
    $(CHECKS_WORK)/scan/$(level)/$(file),check-scan-$(subst gpf_,,$(level)),report,$(handoff_results_$(level))/6_final.v)))

HANDOFF_MADE = \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_item,$(level)/$(level)_$(mode).sdc,-,handoff,view,-)) \
    $(call handoff_item,$(level)/scan_trace.txt,-,handoff,report,-)) \
  $(call handoff_item,gpf_top/gpf_top.lef,-,handoff,view,-) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_item,gpf_top/gpf_top_$(corner).lib,-,handoff,view,-) \
    $(call handoff_item,gpf_top/clocks_$(corner).txt,-,handoff,report,-)) \
  $(call handoff_item,gpf_top/gds_check.txt,-,handoff,report,-) \
  $(foreach log,$(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)_,$(HANDOFF_MODES))) \
    $(foreach corner,$(HANDOFF_CORNERS),gpf_top_view_$(corner) gpf_top_clocks_$(corner)), \
    $(call handoff_item,logs/$(log).log,-,handoff,report,-))

# $(call handoff_log,LEVEL,STEP)
handoff_log = $(HANDOFF)/logs/$(1)_$(2).log

handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@echo "python3 flow/common/handoff_files.py copy --out $(HANDOFF) ($(words $(HANDOFF_COPIES)) files)"
	@python3 flow/common/handoff_files.py copy --out $(HANDOFF) $(HANDOFF_COPIES)

# CONSTRAINTS OF EACH MODE AND THE TOP'S ABSTRACT
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "flow/common/handoff.tcl $(level) $(mode)"; HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF)/$(level) HANDOFF_SDC=$(handoff_sdc_$(level)) \
	  HANDOFF_LIBS='$(call handoff_libs_$(level),SS)' HANDOFF_DB=$(handoff_results_$(level))/6_final.odb \
	  HANDOFF_SPEF=$(handoff_results_$(level))/6_final.spef \
	  $(if $(filter gpf_top:func,$(level):$(mode)),HANDOFF_LEF=$(HANDOFF)/gpf_top/gpf_top.lef) \
	  $(call run_script,flow/common/handoff.tcl,$(call handoff_log,$(level),$(mode)));))

# THE TOP'S TIMING VIEWS AND PORT CLOCKS, ONE CORNER A SESSION
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "flow/common/timing_view.tcl and port_clocks.tcl gpf_top $(corner)"; VIEW_LIBS='$(call handoff_libs_gpf_top,$(corner))' VIEW_DB=$(RELEASE_TOP_RESULTS)/6_final.odb VIEW_SPEF=$(RELEASE_TOP_RESULTS)/6_final.spef \
	  VIEW_SDC=$(TOP_SDC) VIEW_CORNER=$(corner) VIEW_OUT=$(HANDOFF)/gpf_top \
	  $(call run_script,flow/common/timing_view.tcl,$(call handoff_log,gpf_top,view_$(corner))); \
	  CLOCKS_LIBS='$(call handoff_libs_gpf_top,$(corner))' CLOCKS_DB=$(RELEASE_TOP_RESULTS)/6_final.odb \
	  CLOCKS_SPEF=$(RELEASE_TOP_RESULTS)/6_final.spef CLOCKS_SDC=$(TOP_SDC) CLOCKS_CORNER=$(corner) \
	  CLOCKS_GROUPS='$(HANDOFF_GROUPS)' CLOCKS_REPORT=$(HANDOFF)/gpf_top/clocks_$(corner).txt \
	  $(call run_script,flow/common/port_clocks.tcl,$(call handoff_log,gpf_top,clocks_$(corner)));)

# PARTITIONS IN THE TOP'S GDS
	python3 flow/common/gds_check.py $(HANDOFF)/gpf_top/gpf_top.gds $(HANDOFF)/gpf_bank/gpf_bank.gds \
	  --cell gpf_bank --instances 4 > $(HANDOFF)/gpf_top/gds_check.txt || { cat $(HANDOFF)/gpf_top/gds_check.txt; exit 1; }
	tail -1 $(HANDOFF)/gpf_top/gds_check.txt

# SCAN CHAINS OF THE DELIVERED NETLISTS
	python3 checks/scan_chains.py $(HANDOFF)/gpf_bank/gpf_bank.v $(scan_holds) --clock core_clk \
	  > $(HANDOFF)/gpf_bank/scan_trace.txt || { cat $(HANDOFF)/gpf_bank/scan_trace.txt; exit 1; }
	python3 checks/scan_chains.py $(HANDOFF)/gpf_top/gpf_top.v $(scan_holds) --clock core_clk --clock reg_clk \
	  --block gpf_bank=$(HANDOFF)/gpf_bank/gpf_bank.v --lef $(HANDOFF)/gpf_bank/gpf_bank.lef \
	  > $(HANDOFF)/gpf_top/scan_trace.txt || { cat $(HANDOFF)/gpf_top/scan_trace.txt; exit 1; }
	tail -1 $(HANDOFF)/gpf_top/scan_trace.txt

# MANIFEST
	@echo "python3 flow/common/handoff_files.py manifest --out $(HANDOFF) ($(words $(HANDOFF_COPIES) $(HANDOFF_MADE)) files)"
	@python3 flow/common/handoff_files.py manifest --out $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(level)=$(SIGNOFF_REPORTS)/$(handoff_report_$(level))/report.json) \
	  --note "SPEF: the flow extracts one RC corner, since ASAP7 has one set of RC rules, and every Liberty corner is timed with it" \
	  --note "Liberty: the fakeram SRAM views are typical only, so figures of paths through them are estimates" \
	  --note "Empty reports: max_fanout and max_skew, since neither Liberty nor the SDC sets those limits, and the top's min_pulse_width, for which the pulse width items of report.json stand in" \
	  --note "GDS: the fakeram SRAM cells hold no shapes, because the kit gives these macros as LEF and Liberty only" \
	  $(HANDOFF_COPIES) $(HANDOFF_MADE)

# FLAT TIMING ACROSS THE LEVELS
# Every mode that the released top's sign-off configuration names, at SS and FF, with both
# levels' routed netlists and parasitics. Each session runs even where one before failed, and
# the verdict fails on a slack below 0 ps and on a report or figure that is missing.
TOP_ALL_MACROS = $(BANK_MACROS) $(TOP_MACROS)
TOP_FLAT       = $(TOP_BUILD)/flat
FLAT_MODES     = $(shell python3 -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
  signoff/$(RELEASE_TOP_SIGNOFF).toml)
FLAT_CORNERS  := SS FF

# $(call top_flat_session,MODE,CORNER,SDC,REPORT)
top_flat_session = $(call flat_timing,flow/gpf_top/flat_timing.tcl,$(1),$(2),$(TOP_VT),$(TOP_ALL_MACROS),$(RELEASE_TOP_RESULTS)/6_final.v,$(RELEASE_TOP_RESULTS)/6_final.spef,$(BANK_RESULTS)/6_final.v,$(BANK_RESULTS)/6_final.spef,$(3),$(4))

top-flat-timing:
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call top_flat_session,$(mode),$(corner),constraints/gpf_top_$(mode).sdc,$(TOP_FLAT)/flat_$(mode)_$(corner).txt)))
	$(call check_run,python3 checks/flat_timing_verdict.py --folder $(TOP_FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS),$(TOP_FLAT)/verdict.log)

# BUMP FEED POINTS
# The sign-off feeds each rail at its bumps' pads, on the M9 straps of the routed DEF.
# top-bump-sources rewrites the lists in the configuration, and top-bump-check fails when
# they no longer match the layout.
top-bump-sources:
	python3 flow/gpf_top/bump_sources.py $(RELEASE_TOP_RESULTS)/6_final.def signoff/$(RELEASE_TOP_SIGNOFF).toml

top-bump-check:
	python3 flow/gpf_top/bump_sources.py --check $(RELEASE_TOP_RESULTS)/6_final.def signoff/$(RELEASE_TOP_SIGNOFF).toml

# SIGN-OFF OF THE ROUTED TOP
# The partition must have had its own run on the same GDS and RTL first.
top-signoff: top-gds
	signoff run -j $(FLOW_THREADS) signoff/gpf_top.toml -D bank_views=$(BANK_VIEWS)

# EARLY SIGN-OFF
# CI holds the constraints of every mode to the limits on the synthesized netlist, and
# after placement on the placed DEF.
top-early-synth: $(TOP_NETLIST)
	time signoff run signoff/gpf_top.toml -j $(FLOW_THREADS) --early $(TOP_NETLIST) -D bank_views=$(BANK_VIEWS) \
	  --out $(BUILD)/signoff_early/gpf_top_synth

top-early: top-global
	time signoff run signoff/gpf_top.toml -j $(FLOW_THREADS) --early $(TOP_RESULTS)/3_3_place_gp.def -D bank_views=$(BANK_VIEWS) \
	  --out $(BUILD)/signoff_early/gpf_top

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

# The partition's abstract and timing views, from the partition's flow unless named.
export BANK_VIEWS ?= $(abspath $(BUILD)/gpf_bank/views)
TOP_LEFS     = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lef/$(macro).lef) $(BANK_VIEWS)/gpf_bank.lef

.PHONY: top-synth top-global top-place top-cts top-grt top-route top-gds handoff top-signoff \
  top-flat-timing top-bump-sources top-bump-check top-early top-early-synth top-picture top-routed-picture

# SYNTHESIS
# The partitions are black boxes, timed by their slow view once it exists. The TAP's flops
# clear on trst_n, and its TDO flop takes the falling edge, so both kinds are allowed.
TOP_BANK_LIB  = $(wildcard $(BANK_VIEWS)/gpf_bank_SS.lib)
TOP_TAP_CELLS = DFFASRHQNx1_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,gpf_top,$(TOP_FILES),$(TOP_SDC),$(TOP_SYNTH),$(TOP_VT),$(TOP_MACROS),gpf_bank,$(TOP_BANK_LIB),$(TOP_TAP_CELLS))

# STAGES AND THEIR INPUTS
# The flow follows its databases, not its hooks or the partition's views, so a stage's
# database goes when one of its inputs is newer, and that stage and the ones after it run
# again.
TOP_STAGE_INPUTS = \
  2_1_floorplan.odb:flow/gpf_top/config.mk,flow/gpf_top/floorplan.tcl,flow/gpf_top/scan_swap.tcl,$(BANK_VIEWS)/gpf_bank.lef,$(BANK_VIEWS)/gpf_bank_SS.lib,$(BANK_VIEWS)/gpf_bank_FF.lib \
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

top-routed-picture:
	$(call draw,flow/gpf_top/picture.tcl,$(TOP_RESULTS)/6_final.def,runs/gpf_top/routed.png,$(TOP_LEFS),600x)

# HAND-OFF
# Each level's GDS, abstract, Liberty (the partition's, at SS, TT and FF), routed netlist,
# parasitics and the constraints of each mode written against its layout.
HANDOFF   := $(BUILD)/handoff
TOP_MODES := func shift mbist

# $(call handoff_level,LEVEL,DB,SPEF,SDC,LIBS,MODES[,LEF])
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	$(foreach mode,$(6),HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(mode) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_SDC=$(4) \
	  HANDOFF_LIBS='$(5)' HANDOFF_DB=$(2) HANDOFF_SPEF=$(3) $(if $(and $(7),$(filter $(firstword $(6)),$(mode))),HANDOFF_LEF=$(7)) \
	  $(call run_script,flow/common/handoff.tcl,$(HANDOFF)/$(1)/$(mode).log);)
endef

handoff:
	$(call handoff_level,gpf_bank,$(BANK_RESULTS)/6_final.odb,$(BANK_RESULTS)/6_final.spef,$(BANK_SDC),$(call asap7_libs,$(BANK_VT),SS) $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib),$(TOP_MODES),)
	cp $(BANK_RESULTS)/6_final.gds $(HANDOFF)/gpf_bank/gpf_bank.gds
	cp $(BANK_RESULTS)/6_final.v $(HANDOFF)/gpf_bank/gpf_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(HANDOFF)/gpf_bank/gpf_bank.spef
	cp $(BANK_VIEWS)/gpf_bank.lef $(BANK_VIEWS)/gpf_bank_SS.lib $(BANK_VIEWS)/gpf_bank_TT.lib $(BANK_VIEWS)/gpf_bank_FF.lib $(HANDOFF)/gpf_bank/
	$(call handoff_level,gpf_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_SDC),$(call asap7_libs,$(TOP_VT),SS) $(foreach macro,$(TOP_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib) $(BANK_VIEWS)/gpf_bank_SS.lib,$(TOP_MODES),$(HANDOFF)/gpf_top/gpf_top.lef)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gpf_top/gpf_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/gpf_top/gpf_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/gpf_top/gpf_top.spef
	ls -l $(HANDOFF)/gpf_bank $(HANDOFF)/gpf_top

# FLAT TIMING ACROSS THE LEVELS
# Setup at SS and hold at FF, with both levels' routed netlists and parasitics.
TOP_ALL_MACROS = $(BANK_MACROS) $(TOP_MACROS)
TOP_FLAT       = $(TOP_BUILD)/flat

top-flat-timing:
	$(call flat_timing,flow/gpf_top/flat_timing.tcl,SS,$(TOP_VT),$(TOP_ALL_MACROS),$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/6_final.spef,$(BANK_RESULTS)/6_final.v,$(BANK_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_FLAT)/flat_SS.txt)
	$(call flat_timing,flow/gpf_top/flat_timing.tcl,FF,$(TOP_VT),$(TOP_ALL_MACROS),$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/6_final.spef,$(BANK_RESULTS)/6_final.v,$(BANK_RESULTS)/6_final.spef,$(TOP_SDC),$(TOP_FLAT)/flat_FF.txt)

# BUMP FEED POINTS
# The sign-off feeds each rail at its bumps' pads, on the M9 straps of the routed DEF.
# top-bump-sources rewrites the lists in the configuration, and top-bump-check fails when
# they no longer match the layout.
top-bump-sources:
	python3 flow/gpf_top/bump_sources.py $(TOP_RESULTS)/6_final.def signoff/gpf_top.toml

top-bump-check:
	python3 flow/gpf_top/bump_sources.py --check $(TOP_RESULTS)/6_final.def signoff/gpf_top.toml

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

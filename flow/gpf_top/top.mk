# TOP LEVEL: SYNTHESIS, PLACEMENT AND EARLY SIGN-OFF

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

.PHONY: top-synth top-global top-place top-early top-early-synth top-picture

# SYNTHESIS
# The partitions are black boxes, timed by their slow view once it exists. The TAP's flops
# clear on trst_n, and its TDO flop takes the falling edge, so both kinds are allowed.
TOP_BANK_LIB  = $(wildcard $(BANK_VIEWS)/gpf_bank_SS.lib)
TOP_TAP_CELLS = DFFASRHQNx1_ASAP7_75t_R DFFLQNx1_ASAP7_75t_R

top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_FILES) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,gpf_top,$(TOP_FILES),$(TOP_SDC),$(TOP_SYNTH),$(TOP_VT),$(TOP_MACROS),gpf_bank,$(TOP_BANK_LIB),$(TOP_TAP_CELLS))

# PLACEMENT
top-global: $(TOP_NETLIST)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),3_3_place_gp)

top-place: $(TOP_NETLIST)
	$(call run_flow,gpf_top,$(TOP_CONFIG),$(TOP_NETLIST),$(TOP_SDC),$(TOP_FLOW),place)

top-picture:
	$(call draw,flow/common/picture.tcl,$(TOP_RESULTS)/3_place.def,runs/gpf_top/placed.png,$(TOP_LEFS))

# EARLY SIGN-OFF
# CI holds the constraints of every mode to the limits on the synthesized netlist, and
# after placement on the placed DEF.
top-early-synth: $(TOP_NETLIST)
	time signoff run signoff/gpf_top.toml -j $(FLOW_THREADS) --early $(TOP_NETLIST) -D bank_views=$(BANK_VIEWS) \
	  --out $(BUILD)/signoff_early/gpf_top_synth

top-early: top-global
	time signoff run signoff/gpf_top.toml -j $(FLOW_THREADS) --early $(TOP_RESULTS)/3_3_place_gp.def -D bank_views=$(BANK_VIEWS) \
	  --out $(BUILD)/signoff_early/gpf_top

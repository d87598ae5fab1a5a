# BANK PARTITION: SYNTHESIS, PLACEMENT AND CI

BANK_DESIGN  := designs/gpf_bank.json
BANK_FILES    = $(call design_files,$(BANK_DESIGN))
BANK_SDC     := constraints/gpf_bank.sdc
BANK_CONFIG  := flow/gpf_bank/config.mk
BANK_BUILD   := $(BUILD)/gpf_bank
BANK_SYNTH   := $(BANK_BUILD)/synth
BANK_NETLIST := $(BANK_SYNTH)/gpf_bank.v
BANK_MACROS  := fakeram_256x128 fakeram_32x46 fakeram7_128x64
BANK_VT      := $(shell sed -n 's/^export ASAP7_USE_VT *?= *//p' $(BANK_CONFIG))
BANK_FLOW    := $(BANK_BUILD)/flow
BANK_RESULTS  = $(call flow_results,gpf_bank,$(BANK_FLOW))
ASAP7_LEFS    = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(BANK_VT),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,$(BANK_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)

.PHONY: bank-synth bank-place bank-global bank-cts bank-route bank-gds bank-check bank-equiv bank-equiv-routed bank-early bank-ci \
  bank-picture bank-routed-picture bank-views bank-signoff

# SYNTHESIS
bank-synth: $(BANK_NETLIST)

# Registers may store their complement (tools/synth.tcl). These would otherwise be joined
# with an equal register, the crossbar credit with the slot allocation and each BIST
# engine's read flag with its pattern bit, so they keep their own value.
BANK_KEEP_POLARITY := u_input.xbar_credit* *.expect_issued*

$(BANK_NETLIST): $(BANK_FILES) $(BANK_SDC) tools/synth.tcl tools/register_fates.py flow/gpf_bank/bank.mk
	$(call synthesize,gpf_bank,$(BANK_FILES),$(BANK_SDC),$(BANK_SYNTH),$(BANK_VT),$(BANK_MACROS),,,,$(BANK_KEEP_POLARITY))

# PLACEMENT
bank-global: $(BANK_NETLIST)
	$(restart_stages)
	$(call run_flow,gpf_bank,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK_SDC),$(BANK_FLOW),3_3_place_gp)

bank-place: $(BANK_NETLIST)
	$(restart_stages)
	$(call run_flow,gpf_bank,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK_SDC),$(BANK_FLOW),place)

# CLOCK TREE, ROUTING AND GDS
# The flow does not follow its hooks, so a stage's database goes when one of its hooks is
# newer, and that stage and the ones after it run again.
BANK_HOOKS = 2_1_floorplan.odb:scan_swap.tcl,config.mk 2_2_floorplan_macro.odb:macros.tcl \
  2_4_floorplan_pdn.odb:pdn.tcl 3_1_place_gp_skip_io.odb:scan_stitch.tcl 3_2_place_iop.odb:pins.tcl \
  3_3_place_gp.odb:write_global.tcl 3_5_place_dp.odb:write_placed.tcl \
  4_1_cts.odb:cts_pre.tcl,cts_post.tcl,scan_restitch.tcl 5_1_grt.odb:grt_pre.tcl
define restart_stages
	$(foreach entry,$(BANK_HOOKS),for hook in $(subst $(comma), ,$(lastword $(subst :, ,$(entry)))); do \
	  if [ flow/gpf_bank/$$hook -nt $(BANK_RESULTS)/$(firstword $(subst :, ,$(entry))) ]; then \
	    rm -f $(BANK_RESULTS)/$(firstword $(subst :, ,$(entry))); fi; done;)
endef

bank-cts: $(BANK_NETLIST)
	$(restart_stages)
	$(call run_flow,gpf_bank,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK_SDC),$(BANK_FLOW),cts)

bank-route: $(BANK_NETLIST)
	$(restart_stages)
	$(call run_flow,gpf_bank,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK_SDC),$(BANK_FLOW),route)

bank-gds: $(BANK_NETLIST)
	$(restart_stages)
	$(call run_flow,gpf_bank,$(BANK_CONFIG),$(BANK_NETLIST),$(BANK_SDC),$(BANK_FLOW),finish)

bank-picture:
	$(call draw,flow/common/picture.tcl,$(BANK_RESULTS)/3_place.def,runs/gpf_bank/placed.png,$(ASAP7_LEFS))

bank-routed-picture:
	$(call draw,flow/common/picture.tcl,$(BANK_RESULTS)/6_final.def,runs/gpf_bank/routed.png,$(ASAP7_LEFS))

# VIEWS FOR THE TOP
# Abstract LEF and Liberty at SS, TT and FF from the routed database, with the real tree
# and extracted wires.
BANK_VIEW_DB ?= $(BANK_RESULTS)/6_final.odb
bank-views: export VIEW_ROUTED = 1
bank-views:
	$(call write_views,flow/gpf_bank/views.tcl,$(BANK_VIEW_DB),$(BANK_SDC),$(BANK_VT),$(BANK_MACROS),$(BANK_BUILD)/views)

# SIGN-OFF OF THE ROUTED BANK
bank-signoff: bank-gds
	signoff run -j $(FLOW_THREADS) signoff/gpf_bank.toml

# CI: CHECKS, EQUIVALENCE AND EARLY SIGN-OFF AFTER GLOBAL PLACEMENT
bank-check: bank-global
	$(call check_placed,$(BANK_RESULTS)/3_3_place_gp.odb,$(BANK_SDC),$(BANK_VT),$(BANK_MACROS),$(BANK_BUILD)/ci_check.json)

bank-equiv: bank-global
	$(call prove,gpf_bank,$(BANK_FILES),$(BANK_RESULTS)/3_3_place_gp.v,$(BANK_SYNTH)/stages,$(BANK_BUILD)/equiv,$(BANK_VT),$(BANK_MACROS),core_clk)

bank-early: bank-global
	signoff run -j $(FLOW_THREADS) signoff/gpf_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.def --out $(BUILD)/signoff_early/gpf_bank

bank-ci: bank-check bank-equiv bank-early

# SIGN-OFF: EQUIVALENCE OF THE ROUTED NETLIST
# The sign-off proves the routed netlist as CI proves the placed one, from the same hints.
bank-equiv-routed:
	$(call prove,gpf_bank,$(BANK_FILES),$(BANK_RESULTS)/6_final.v,$(BANK_SYNTH)/stages,$(BANK_BUILD)/equiv_routed,$(BANK_VT),$(BANK_MACROS),core_clk)

export DESIGN_NAME     = gpf_top
export DESIGN_NICKNAME = gpf_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gpf_top/synth/gpf_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/gpf_top.sdc
export ASAP7_USE_VT       ?= RVT LVT

# Synthesis and the flow's single-corner steps take SS. Every step from the floorplan on
# reads both corners, so that repair keeps slew and capacitance at SS and hold at FF.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(BANK_VIEWS)/gpf_bank_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(BANK_VIEWS)/gpf_bank_FF.lib

# Synthesis already keeps to this list. The platform sets its own list later, so it is overridden here.
# The TAP's flops with an asynchronous clear, and its falling-edge TDO flop, stay allowed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL*

# MACROS
# The bank partition comes in as its abstract and a timing view for each corner. BANK_VIEWS names
# the folder that holds gpf_bank.lef and gpf_bank_SS.lib, _TT.lib and _FF.lib.
BANK_VIEWS ?= $(PROJECT_DIR)/build/gpf_bank/views
TOP_MACROS  = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BANK_VIEWS)/gpf_bank.lef
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(BANK_VIEWS)/gpf_bank_SS.lib
# The GDS takes in the partition's own, from the partition's flow unless named.
TOP_BANK_GDS ?= $(PROJECT_DIR)/build/gpf_bank/flow/results/asap7/gpf_bank/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_BANK_GDS)

# FLOORPLAN
# The die follows from the partition's outline, the spine and the channels, which
# floorplan.tcl works out before the floorplan is made.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl

# ROUTING LAYERS
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M3 M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/write_global.tcl
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW_DIR)/placed.tcl
export SKIP_REPORT_METRICS           = 1

# CLOCK TREE
# The partitions' clock pins carry the insertion delay of their trees in their timing
# views, and the tree builder balances the top's registers against it. Skew is bounded at
# 25 ps because sign-off holds the port registers to 30 ps of the mean arrival. With blocks
# over most of the core the builder puts a wide rule on every level, and the roots of the
# staging slots' gated trees then crowded the middle of the spine, so half the levels get
# it. Repair waits for the hook after the tree, which reads the constraints again with the
# port budgets counted from the mean arrival.
# The hold margin is just under zero, since at zero the repair goes on padding ends that
# already meet (6,200 buffers for 220 failing ends at global route). What is left is
# mended on the routed layout.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS               = -max_skew 25 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export TOP_SDC_FILE           = $(PROJECT_DIR)/constraints/gpf_top.sdc
export HOLD_SLACK_MARGIN      = -1
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# FINISHING
# The GDS merges in the partition's own GDS; the SRAMs have none.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl

export DESIGN_NAME     = gpf_top
export DESIGN_NICKNAME = gpf_top
export PLATFORM        = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gpf_top/synth/gpf_top.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/gpf_top.sdc
export CORNER              = WC
export ASAP7_USE_VT       ?= RVT LVT

# Synthesis already keeps to this list. The platform sets its own list later, so it is overridden here.
# The TAP's flops with an asynchronous clear, and its falling-edge TDO flop, stay allowed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DHL* DLL*

# MACROS
# The bank partition comes in as its abstract and its slow timing view. BANK_VIEWS names
# the folder that holds gpf_bank.lef and gpf_bank_SS.lib.
BANK_VIEWS ?= $(PROJECT_DIR)/build/gpf_bank/views
TOP_MACROS  = fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BANK_VIEWS)/gpf_bank.lef
export ADDITIONAL_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(BANK_VIEWS)/gpf_bank_SS.lib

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

export DESIGN_NAME     = gpf_bank
export DESIGN_NICKNAME = gpf_bank
export PLATFORM        = asap7

BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR   := $(abspath $(BANK_FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gpf_bank/synth/gpf_bank.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/gpf_bank.sdc
export ASAP7_USE_VT       ?= RVT LVT

# Placement is timed at SS alone. The fast corner joins for hold once the tree is built.
export CORNER = WC

# Synthesis keeps to the same list. The platform sets its own list after this file, so the
# list is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# MACROS
BANK_MACROS = fakeram_256x128 fakeram_32x46 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# The first synthesis gave 4,317 um2 of cells, the seven SRAMs take 3,442.5 um2 and the taps
# about 76 um2. At 52% that is 15,068 um2 of core, so a 3:2 core of about 150 x 100 um.
# The die is 152.28 x 101.52 um (2,820 sites by 376 rows). The core keeps 1.08 um at the
# sides and 0.54 um (two rows) at the north and south edges: 150.12 x 100.44 um, 15,078 um2.
export DIE_AREA  = 0 0 152.28 101.52
export CORE_AREA = 1.08 0.54 151.20 100.98
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(BANK_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(BANK_FLOW_DIR)/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(BANK_FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_TCL         = $(BANK_FLOW_DIR)/write_global.tcl
export POST_DETAIL_PLACE_TCL         = $(BANK_FLOW_DIR)/write_placed.tcl
export SKIP_REPORT_METRICS           = 1

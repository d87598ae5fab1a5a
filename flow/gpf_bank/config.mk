export DESIGN_NAME     = gpf_bank
export DESIGN_NICKNAME = gpf_bank
export PLATFORM        = asap7

BANK_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR   := $(abspath $(BANK_FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/gpf_bank/synth/gpf_bank.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/gpf_bank.sdc
export ASAP7_USE_VT       ?= RVT LVT

# Synthesis and the flow's single-corner steps take SS. Every step from the floorplan on
# reads both corners, so that repair keeps slew and capacitance at SS and hold at FF.
export CORNER  = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis keeps to the same list. The platform sets its own list after this file, so the
# list is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# MACROS
BANK_MACROS = fakeram_256x128 fakeram_32x46 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOORPLAN
# Synthesis gives 4,123 um2 of cells, the seven SRAMs take 3,442.5 um2 and the taps about
# 76 um2. At 52% that is 14,695 um2 of core, so a 3:2 core of about 148.5 x 99.0 um. On the
# site and row grid the core is 148.338 x 99.09 um (2,747 sites by 367 rows), and the die
# keeps 1.08 um at the sides and 0.54 um (two rows) at the north and south edges.
export DIE_AREA  = 0 0 150.498 100.17
export CORE_AREA = 1.08 0.54 149.418 99.63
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

# CLOCK TREE
# The tree starts at the root clock gate behind the wake and reset pin registers. Skew is
# bounded at 25 ps because sign-off holds the port registers to 30 ps of the mean arrival.
# Repair waits for the hook after the tree, which reads the constraints again with the port
# budgets counted from the mean arrival. Flat timing at the top reads hold inside the
# partition 4 to 6 ps worse than the partition's own run, so the flow keeps 16 ps. With
# registers that store their complement, sign-off reads the crossbar inputs' hold at +6.0
# ps at FF. A margin of 24 ps raised that, but its hold buffers took the routed bank from
# 33,194 to 36,423 cells (run 11).
export PRE_CTS_TCL            = $(BANK_FLOW_DIR)/cts_pre.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BANK_FLOW_DIR)/cts_post.tcl
export BANK_SDC_FILE          = $(PROJECT_DIR)/constraints/gpf_bank.sdc
export HOLD_SLACK_MARGIN      = 16
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(BANK_FLOW_DIR)/grt_pre.tcl

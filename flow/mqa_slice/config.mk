# Slice layout settings

SLICE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT   := $(abspath $(SLICE_FLOW_DIR)/../..)

# Design
export DESIGN_NAME     = mqa_slice
export DESIGN_NICKNAME = mqa_slice
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

# Netlist and constraints
SLICE_NETLIST ?= $(PROJECT_ROOT)/build/flow_slice/synth/mqa_slice.v
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE            = $(PROJECT_ROOT)/constraints/mqa_slice_flow.sdc

# Cell flavours
# LVT comes first, so flops and clock buffers are LVT; RVT is there for area.
export ASAP7_USE_VT = LVT RVT

# Flops without a scan twin stay out of repair too. The platform resets this list, so it is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# Memories
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS             = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The memories have a typical view only, so that view stands in both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Floorplan
export DIE_AREA  = 0 0 187.812 114.21
export CORE_AREA = 1.08 1.08 186.732 113.13
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/write_placed.tcl

# Scan chains by clock port
# Each chain takes the flops behind one clock gate in a row, since links between differently gated branches
# see the skew between the branches and need hold buffers.
export MQA_SCAN_CHAINS = clk {0 1 2 3}
export MQA_SCAN_ORDER  = gate

# Clock tree
# Repair waits for the hook, which reads the constraints again so that the port budgets count from the built tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
                                -tree_buf BUFx12f_ASAP7_75t_L -max_skew 30
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/cts_repair.tcl
export MQA_SDC_FILE           = $(SDC_FILE)

# Repair margins
# Hold inside a slice reads at most 1.4 ps worse in the top's flat timing than in the slice's own run, and lost
# 2 ps from global route to sign-off, so repair keeps 4 ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 4

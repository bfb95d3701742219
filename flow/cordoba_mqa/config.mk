# Top level, base outline

MQA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(MQA_ROOT)/flow/cordoba_mqa

export PLATFORM        = asap7
export DESIGN_NAME     = cordoba_mqa
export DESIGN_NICKNAME = cordoba_mqa
export FLOW_VARIANT   ?= base

# Netlist, constraints and libraries
export SDC_FILE      = $(MQA_ROOT)/constraints/cordoba_mqa_flow.sdc
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT

# Slice abstract and ring macros
export SLICE_VIEWS    ?= $(MQA_ROOT)/build/flow_slice/views_$(FLOW_VARIANT)
export SLICE_LEF      ?= $(SLICE_VIEWS)/mqa_slice.lef
export SLICE_LIB      ?= $(SLICE_VIEWS)/mqa_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/mqa_slice_fast.lib
export SLICE_GDS      ?= $(MQA_ROOT)/build/flow_slice/orfs/results/asap7/mqa_slice/$(FLOW_VARIANT)/6_final.gds
RING_LIB               = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) $(RING_LIB)
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The ring macro has a typical view only, so that view stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB) $(RING_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(RING_LIB)

# Floorplan
export DIE_AREA            = 0 0 432.224 288.1
export CORE_AREA           = 0.864 1.08 431.298 287.01
export MQA_CHANNEL         = 10.8
export MQA_SLICE_GRID      = 0.432
export MQA_RING_GAP        = 2.0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl

# Pins
export MQA_PIN_BAND  = 115.29 162.27
export MQA_PIN_INSET = 1.08
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# Reserved M7 tracks and the power grid
export MQA_M7_PERIOD_TRACKS   = 150
export MQA_M7_RESERVED_TRACKS = 50
export MQA_M7_STRAP_OFFSET    = 4.136
export MQA_M8_OFFSET          = 3.92
export MQA_M9_OFFSET          = 4.136
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl
export PRE_FINAL_REPORT_TCL   = $(TOP_FLOW)/supply_rc.tcl

# Scan
# The top's flops are swapped after the floorplan and stitched after global placement, by the slice's scripts.
# Chains never mix the two clocks, and each chain takes the flops behind one clock gate in a row, because links
# between differently gated branches took 4,152 of the 4,284 buffers on the scan paths.
export POST_FLOORPLAN_TCL = $(MQA_ROOT)/flow/mqa_slice/scan_swap.tcl
export MQA_SCAN_CHAINS    = clk {16 17 18} hclk {19}
export MQA_SCAN_ORDER     = gate

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_hook.tcl

# Clock tree
# Repair waits for the hook, which hangs the ring macros on the register tree and reads the constraints again, so
# that the port budgets count from the built tree. The slices' insertion delay comes from their views.
export CTS_ARGS               = -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L -max_skew 30
export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export MQA_SDC_FILE           = $(SDC_FILE)

# Repair margins
# Hold at the slice boundary reads a few ps worse in flat timing than against the slice's view.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MQA_M7_ADJUSTMENT = 0.34
export FASTROUTE_TCL     = $(TOP_FLOW)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/static_test_nets.tcl

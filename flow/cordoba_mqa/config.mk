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
export SLICE_VIEWS    ?= $(MQA_ROOT)/build/flow_slice/views$(if $(filter late,$(FLOW_VARIANT)),_late)
export SLICE_LEF      ?= $(SLICE_VIEWS)/mqa_slice.lef
export SLICE_LIB      ?= $(SLICE_VIEWS)/mqa_slice_slow.lib
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(SLICE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Floorplan
export DIE_AREA            = 0 0 440 293.5
export CORE_AREA           = 0.864 1.08 439.074 292.41
export MQA_CHANNEL         = 10.8
export MQA_SLICE_GRID      = 0.432
export MQA_RING_GAP        = 2.0
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl

# Pins
export MQA_PIN_BAND  = 117.99 166.32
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
# The top's flops are swapped after the floorplan and stitched by location after global placement, by the slice's
# scripts. Chains never mix the two clocks.
export POST_FLOORPLAN_TCL = $(MQA_ROOT)/flow/mqa_slice/scan_swap.tcl
export MQA_SCAN_CHAINS    = clk {16 17 18} hclk {19}

# Placement
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_hook.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MQA_M7_ADJUSTMENT = 0.34
export FASTROUTE_TCL     = $(TOP_FLOW)/fastroute.tcl

# Top level, 1 GHz grade
# The grade keeps the base die, pins, macros and reserved M7 groups, and times the core clock at 1.000 ns.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = 1ghz
export SDC_FILE     = $(MQA_ROOT)/constraints/cordoba_mqa_1ghz_flow.sdc

# Cell flavours
# SLVT joins for the critical cones, held under the specification's 32% of the cells by the flow's checks.
export ASAP7_USE_VT = LVT RVT SLVT

# Repair after global route
# The router's hold repair at this stage pads endpoints that already meet their margin. It added 2,353 hold cells
# for 330 endpoints with 22.6 ps of negative hold slack in all, 1,266 of them after every endpoint had met it. The
# grade repairs slew, load and setup there by its own hook, and hold after the clock tree, where the port budgets
# are known, and then on the extracted wires in the post-route ECO, which takes only the endpoints that miss.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/grt_setup_repair.tcl

# Clock tree
# The ring macros climb the register tree until their inputs hold the repair margin, as the slice's memories do,
# so that the egress word reaches its output pins without the ring's hold cells.
export MQA_RING_CLOCK_CLIMB = 1

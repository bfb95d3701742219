# Slice layout settings, 1 GHz grade
# The grade keeps the base outline, pins and macros, and times the core clock at 1.000 ns.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = 1ghz
export SDC_FILE     = $(PROJECT_ROOT)/constraints/mqa_slice_1ghz_flow.sdc

# Cell flavours
# SLVT joins for the critical cones, held under the specification's 32% of the cells by the flow's checks.
export ASAP7_USE_VT = LVT RVT SLVT

# Slice layout settings, late-change outline
# The slice keeps its width and its RTL and loses 25 rows, and the top's band gives up 14, so that the late die is
# 94% of the base height and the slice stays under 56% utilization.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = late
export DIE_AREA     = 0 0 187.812 107.46
export CORE_AREA    = 1.08 1.08 186.732 106.38

# Slice layout settings, late-change outline
# The slice keeps its width and its RTL and loses 32 rows, so that the top's band keeps its height under the north strip.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = late
export DIE_AREA     = 0 0 191.7 108.27
export CORE_AREA    = 1.08 1.08 190.62 107.19

# Top level, late-change outline
# The drop-copy recorder takes the north 17.61 um, and the slices take their shorter abstract of the same RTL.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = late
export DIE_AREA     = 0 0 440 275.89
export CORE_AREA    = 0.864 1.08 439.074 274.59

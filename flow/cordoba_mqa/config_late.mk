# Top level, late-change outline
# The drop-copy recorder takes the north 16.8 um, and the slices take their shorter abstract of the same RTL.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = late
export DIE_AREA     = 0 0 420 263.2
export CORE_AREA    = 0.864 1.08 419.094 261.9

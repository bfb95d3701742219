# Top level, late-change outline
# The drop-copy recorder takes the north 17.28 um. The slices take their shorter abstract of the same RTL, and the
# band is 14 rows lower, 199 in all.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = late
export DIE_AREA     = 0 0 432.224 270.82
export CORE_AREA    = 0.864 1.08 431.298 269.73

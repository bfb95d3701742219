# Post-route ECO of the slice and the top with laypnr

# Keep the including Makefile's default goal
ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

# Threads, margins in ps, and the SLVT share, which stays under the specification's cap of 32% of the cells
ECO_THREADS      ?= 4
ECO_SLVT_SHARE   ?= 0.30
ECO_SETUP_MARGIN ?= 10
ECO_SCRIPT       := $(abspath flow/eco.tcl)

# Run a level's ECO from its routed variant into a variant of its own, then the final report and GDS merge there
# The script runs under the flow's run target, so that the level's layers, global-route adjustments and barred
# cells reach it as they reached the router.
# $(1) flow's make command, $(2) flow's work folder, $(3) design, $(4) routed variant, $(5) constraints,
# $(6) slow libraries, $(7) fast libraries, $(8) hold margin in ps, $(9) hold margin of paths from input ports,
# $(10) variant to write, the routed variant with _eco by default
eco_results = $(1)/results/asap7/$(2)/$(3)
define eco_run
	test -s $(call eco_results,$(2),$(3),$(4))/6_final.odb
	rm -rf $(foreach folder,results logs reports objects,$(2)/$(folder)/asap7/$(3)/$(or $(10),$(4)_eco))
	mkdir -p $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco)) $(2)/logs/asap7/$(3)/$(or $(10),$(4)_eco)
	cp $(addprefix $(call eco_results,$(2),$(3),$(4))/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc) \
	  $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco))/
	set -o pipefail; \
	ECO_IN=$(call eco_results,$(2),$(3),$(4))/6_final.odb ECO_SDC=$(abspath $(5)) \
	ECO_SLOW_LIBS="$(6)" ECO_FAST_LIBS="$(7)" ECO_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
	ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(8) ECO_HOLD_PORT_MARGIN=$(or $(9),$(8)) \
	ECO_OUT=$(call eco_results,$(2),$(3),$(or $(10),$(4)_eco)) ECO_THREADS=$(ECO_THREADS) \
	$(1) FLOW_VARIANT=$(or $(10),$(4)_eco) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco \
	  | grep --line-buffered -E "^eco:|ERROR|^Error"
	cp $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco))/6_1_fill.sdc $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco))/6_final.sdc
	$(1) FLOW_VARIANT=$(or $(10),$(4)_eco) NUM_CORES=$(ECO_THREADS) do-6_report do-gds > $(2)/logs/asap7/$(3)/$(or $(10),$(4)_eco)/6_eco_finish.log 2>&1 \
	  || { tail -20 $(2)/logs/asap7/$(3)/$(or $(10),$(4)_eco)/6_eco_finish.log; exit 1; }
	for kind in odb def gds v spef sdc; do test -s $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco))/6_final.$$kind || exit 1; done
	cat $(call eco_results,$(2),$(3),$(or $(10),$(4)_eco))/eco_report.txt
endef

# Slice
SLICE_ECO_HOLD ?= 4

# A later change may start from another routed variant and write one of its own (ECO_FROM_VARIANT, ECO_TO_VARIANT).
ECO_FROM_VARIANT ?= $(SLICE_OUTLINE)
ECO_TO_VARIANT   ?= $(ECO_FROM_VARIANT)_eco

.PHONY: slice-eco
slice-eco:
	@echo "slice: post-route ECO of the $(ECO_FROM_VARIANT) layout into the variant $(ECO_TO_VARIANT)"
	$(call eco_run,$(SLICE_ORFS),$(SLICE_WORK),mqa_slice,$(ECO_FROM_VARIANT),$(SLICE_FLOW_SDC),\
	  $(call slice_corner_libs,SS),$(call slice_corner_libs,FF),$(SLICE_ECO_HOLD),,$(ECO_TO_VARIANT))

# Top
# Hold from the entry ports reads about 10 ps worse in flat timing than at the top alone, so paths from ports keep 20 ps.
# The GDS merge takes the slice's ECO layout where there is one, else the routed slice.
TOP_ECO_HOLD      ?= 10
TOP_ECO_HOLD_PORT ?= 20
TOP_ECO_SLICE_GDS ?= $(abspath $(firstword $(wildcard $(SLICE_RESULTS_DIR)_eco/6_final.gds) $(SLICE_RESULTS_DIR)/6_final.gds))

.PHONY: top-eco
top-eco:
	@echo "top: post-route ECO of the $(TOP_OUTLINE) outline into its variant $(TOP_OUTLINE)_eco, slice layout $(TOP_ECO_SLICE_GDS)"
	$(call eco_run,$(TOP_ORFS) SLICE_GDS=$(TOP_ECO_SLICE_GDS),$(abspath $(TOP_BUILD)),cordoba_mqa,$(TOP_OUTLINE),$(TOP_SDC),\
	  $(call top_corner_libs,SS,slow),$(call top_corner_libs,FF,fast),$(TOP_ECO_HOLD),$(TOP_ECO_HOLD_PORT))

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)

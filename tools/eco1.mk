# Engineering change 1 with gatesyn and laypnr

# Keep the including Makefile's default goal
ECO1_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO1_SRC      ?= build/eco1/src
ECO1_BUILD    := $(SLICE_BUILD)/eco1
ECO1_THREADS  ?= 4

# Patched RTL of the slice, macro models aside
ECO1_SLICE_RTL = $(filter-out rtl/macros/%,$(shell jq -r '.files[]' designs/mqa_slice_eco1.json))

# Synthesis of the patched slice, with the released script and settings of the outline's grade
# It gives the netlist that equivalence holds the changed layout to.
ECO1_SYNTH := $(ECO1_BUILD)/synth$(SLICE_GRADE)

$(ECO1_SYNTH).inputs: $(ECO1_SLICE_RTL) $(SLICE_FLOW_SDC) tools/synth_slice.tcl $(SLICE_SLOW_LIBS) $(SLICE_LEFS) input-digest-always
	$(call input_digest,$(SLICE_SLOW_LIBS))

$(ECO1_SYNTH)/mqa_slice.v: $(ECO1_SYNTH).inputs
	rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH)
	SYNTH_DIR=$(ECO1_SYNTH) SYNTH_THREADS=$(ECO1_THREADS) SLICE_RTL="$(ECO1_SLICE_RTL)" SLICE_SDC=$(SLICE_FLOW_SDC) \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_LEFS="$(SLICE_LEFS)" TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SDC_HELPER_DIR=/opt/signoff gatesyn tools/synth_slice.tcl > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep "^Note: \[FLOW-04[06]\]" $(ECO1_SYNTH)/synth.log

.PHONY: eco1-slice-synth
eco1-slice-synth: $(ECO1_SYNTH)/mqa_slice.v

# Compare cone of the change, synthesized alone from the patched RTL with the released cell rules
# It sits beside the window compare, between the throttle's input word and its reject flop, so it gets a third of
# the grade's period. LVT and RVT cells only, in every outline, so that the SLVT share does not move.
ECO1_CONE := $(ECO1_BUILD)/cone/mqa_cross_check.v
ECO1_CONE_LIBS = $(foreach vt,LVT RVT,\
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(ECO1_CONE).inputs: $(ECO1_SRC)/rtl/mqa_cross_check.sv eco/change1_cone.sdc $(ECO1_CONE_LIBS) input-digest-always
	$(call input_digest,)

$(ECO1_CONE): $(ECO1_CONE).inputs
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn --top mqa_cross_check $(addprefix --lib ,$(ECO1_CONE_LIBS)) --threads $(ECO1_THREADS) \
	  --dont-use '*x1p*_ASAP7*' --dont-use '*xp*_ASAP7*' --sdc eco/change1_cone.sdc -o $@ \
	  $(ECO1_SRC)/rtl/mqa_cross_check.sv > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep "^Note: \[FLOW-04[06]\]" $(@D)/synth.log

.PHONY: eco1-cone
eco1-cone: $(ECO1_CONE)

# The change on the released routed slice, then the post-route timing ECO at the outline's period
# The grade's released layout is the one after its own post-route ECO.
SLICE_RESULTS_BASE = $(SLICE_WORK)/results/asap7/mqa_slice
ECO1_START_VARIANT = $(SLICE_OUTLINE)$(if $(SLICE_GRADE),_eco)
ECO1_CHANGE_RESULTS = $(SLICE_WORK)/results/asap7/mqa_slice/$(SLICE_OUTLINE)_eco1_change

.PHONY: slice-eco1 slice-eco1-change slice-eco1-timing
slice-eco1:
	$(MAKE) eco1-sources
	$(MAKE) eco1-slice-synth eco1-cone SLICE_OUTLINE=$(SLICE_OUTLINE)
	$(MAKE) slice-eco1-change SLICE_OUTLINE=$(SLICE_OUTLINE)
	$(MAKE) slice-eco1-timing SLICE_OUTLINE=$(SLICE_OUTLINE)

slice-eco1-change:
	@echo "slice: engineering change 1 on the released $(ECO1_START_VARIANT) layout into $(SLICE_OUTLINE)_eco1_change"
	test -s $(SLICE_RESULTS_BASE)/$(ECO1_START_VARIANT)/6_final.odb
	rm -rf $(foreach folder,results logs reports objects,$(SLICE_WORK)/$(folder)/asap7/mqa_slice/$(SLICE_OUTLINE)_eco1_change)
	mkdir -p $(ECO1_CHANGE_RESULTS) $(SLICE_WORK)/logs/asap7/mqa_slice/$(SLICE_OUTLINE)_eco1_change
	cp $(addprefix $(SLICE_RESULTS_BASE)/$(ECO1_START_VARIANT)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc) $(ECO1_CHANGE_RESULTS)/
	set -o pipefail; \
	ECO_IN=$(SLICE_RESULTS_BASE)/$(ECO1_START_VARIANT)/6_final.odb ECO_CONE=$(abspath $(ECO1_CONE)) \
	ECO_OUT=$(ECO1_CHANGE_RESULTS) ECO_THREADS=$(ECO1_THREADS) ECO_SDC=$(abspath $(SLICE_FLOW_SDC)) \
	ECO_SLOW_LIBS="$(call slice_corner_libs,SS)" ECO_RCX=$(ASAP7_DIR)/rcx_patterns.rules \
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_OUTLINE)_eco1_change NUM_CORES=$(ECO1_THREADS) run \
	  RUN_SCRIPT=$(abspath flow/eco1_change.tcl) RUN_LOG_NAME_STEM=6_0_eco1 | grep --line-buffered -E "^eco1:|ERROR|^Error"
	cat $(ECO1_CHANGE_RESULTS)/eco1_report.txt

slice-eco1-timing:
	$(MAKE) slice-eco SLICE_OUTLINE=$(SLICE_OUTLINE) ECO_FROM_VARIANT=$(SLICE_OUTLINE)_eco1_change \
	  ECO_TO_VARIANT=$(SLICE_OUTLINE)_eco1

# Hand-off views of the changed slice, as for the released one
.PHONY: slice-eco1-views
slice-eco1-views:
	$(MAKE) slice-views SLICE_OUTLINE=$(SLICE_OUTLINE) SLICE_VIEWS=$(SLICE_BUILD)/views_$(SLICE_OUTLINE)_eco1 \
	  SLICE_VIEW_RESULTS=$(SLICE_RESULTS_BASE)/$(SLICE_OUTLINE)_eco1

# Top: the released layout, unchanged, merged again with the changed slice's layout
# Its netlist, placement and wires stay as released, so the variant takes the released files and only the GDS
# merge runs again.
TOP_ECO1_FROM      = $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)$(if $(TOP_GRADE),_eco)
TOP_ECO1_RESULTS   = $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)_eco1
TOP_ECO1_SLICE     = $(SLICE_RESULTS_BASE)/$(TOP_OUTLINE)_eco1
TOP_ECO1_SETTINGS  = TOP_SLICE_VIEWS=$(SLICE_BUILD)/views_$(TOP_OUTLINE)_eco1 TOP_FINAL=$(TOP_ECO1_RESULTS) \
  SLICE_FINAL_DIR=$(TOP_ECO1_SLICE) TOP_VIEWS=$(TOP_BUILD)/views_$(TOP_OUTLINE)_eco1 \
  LIBERTY_FLAT=$(TOP_BUILD)/liberty_flat_$(TOP_OUTLINE)_eco1

.PHONY: top-eco1 top-eco1-views top-eco1-flat
top-eco1:
	@echo "top: released $(TOP_OUTLINE) layout from $(TOP_ECO1_FROM), merged with the slice of $(TOP_ECO1_SLICE)"
	test -s $(TOP_ECO1_FROM)/6_final.odb && test -s $(TOP_ECO1_SLICE)/6_final.gds
	rm -rf $(foreach folder,results logs reports objects,$(TOP_BUILD)/$(folder)/asap7/cordoba_mqa/$(TOP_OUTLINE)_eco1)
	mkdir -p $(TOP_ECO1_RESULTS) $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_OUTLINE)_eco1
	cp $(addprefix $(TOP_ECO1_FROM)/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 6_final.odb 6_final.def 6_final.v 6_final.spef \
	  6_final.sdc) $(TOP_ECO1_RESULTS)/
	$(MAKE) --no-print-directory -f tools/top.mk TOP_OUTLINE=$(TOP_OUTLINE) TOP_SLICE_VIEWS=$(SLICE_BUILD)/views_$(TOP_OUTLINE)_eco1 \
	  top-eco1-merge TOP_ECO1_VARIANT=$(TOP_OUTLINE)_eco1 TOP_ECO1_SLICE_GDS=$(abspath $(TOP_ECO1_SLICE)/6_final.gds)
	test -s $(TOP_ECO1_RESULTS)/6_final.gds
	cmp $(TOP_ECO1_FROM)/6_final.def $(TOP_ECO1_RESULTS)/6_final.def
	cmp $(TOP_ECO1_FROM)/6_final.v $(TOP_ECO1_RESULTS)/6_final.v
	@echo "top: the $(TOP_OUTLINE) outline's DEF and netlist equal the released ones"

top-eco1-views:
	$(MAKE) --no-print-directory top-views TOP_OUTLINE=$(TOP_OUTLINE) $(TOP_ECO1_SETTINGS)

top-eco1-flat:
	$(MAKE) --no-print-directory flat-timing flat-budgets TOP_OUTLINE=$(TOP_OUTLINE) FLAT_MODES="func shift" $(TOP_ECO1_SETTINGS)

# Own checks of the changed builds: scan shift through every chain, SLVT share, clock spread, and the four-state
# reset of the patched RTL
ECO1_CHECK_BUILD = build/checks_eco1
ECO1_CHECK_SETTINGS = CHECK_BUILD=$(ECO1_CHECK_BUILD) \
  CHECK_SLICE_RESULTS=$(SLICE_RESULTS_BASE)/$(CHECK_OUTLINE)_eco1 \
  CHECK_TOP_RESULTS=$(TOP_BUILD)/results/asap7/cordoba_mqa/$(CHECK_OUTLINE)_eco1 \
  CHECK_SLICE_LEF=$(SLICE_BUILD)/views_$(CHECK_OUTLINE)_eco1/mqa_slice.lef \
  CHECK_SLICE_LIB=$(SLICE_BUILD)/views_$(CHECK_OUTLINE)_eco1/mqa_slice_slow.lib

.PHONY: eco1-checks eco1-four-state-reset
eco1-checks:
	$(MAKE) --no-print-directory scan-flush-slice scan-flush-top check-slvt check-clock CHECK_OUTLINE=$(CHECK_OUTLINE) \
	  $(ECO1_CHECK_SETTINGS)

eco1-four-state-reset:
	$(MAKE) eco1-sources
	python3 scripts/four_state_reset.py --design designs/cordoba_mqa_eco1.json --out $(ECO1_CHECK_BUILD)/four_state_reset

# Pin rule of the changed builds: the same pins as the released base and late outlines
.PHONY: eco1-pin-table
eco1-pin-table:
	python3 scripts/pin_table.py $(TOP_BUILD)/views_base_eco1/cordoba_mqa.lef $(TOP_BUILD)/views_late_eco1/cordoba_mqa.lef \
	  --same $(TOP_BUILD)/views_1ghz_eco1/cordoba_mqa.lef --same $(TOP_BUILD)/views_base/cordoba_mqa.lef \
	  > $(TOP_BUILD)/pin_table_eco1.rst
	grep "^pin table:" $(TOP_BUILD)/pin_table_eco1.rst

# The bench of the change at several seeds and from random start states: the released runs and the change's own
ECO1_BENCH_TESTS = $(shell grep -o '"+test=[a-z_]*' designs/cordoba_mqa_eco1.json signoff/cordoba_mqa_eco1.toml | cut -d= -f2)
ECO1_BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv $(wildcard rtl/macros/*.v) $(shell jq -r '.files[]' designs/cordoba_mqa_eco1.json) \
  $(ECO1_SRC)/tb/mqa_reference_model.sv $(ECO1_SRC)/tb/cordoba_mqa_tb.sv

.PHONY: eco1-bench-seeds
eco1-bench-seeds:
	$(MAKE) eco1-sources
	$(MAKE) --no-print-directory bench-seeds BENCH_SEEDS_BUILD=$(ECO1_CHECK_BUILD)/bench_seeds \
	  BENCH_SEEDS_TESTS="$(ECO1_BENCH_TESTS)" BENCH_SEEDS_FILES="$(ECO1_BENCH_FILES)"

.DEFAULT_GOAL := $(ECO1_SAVED_GOAL)

# Spare cells of release 1.3 with laypnr

# Keep the including Makefile's default goal
SPARE_SAVED_GOAL := $(.DEFAULT_GOAL)

SPARE_THREADS ?= 4
SPARE_BUILD   := build/spare
SPARE_SCRIPT  := $(abspath flow/spare_stage.tcl)

# Halo of the macros in both levels' floorplans
SPARE_HALO := 1.08

# Utilization bound of each slice outline: the floorplan target's upper end
spare_bound = $(if $(filter late,$(1)),56.0,52.2)

# Island plan of a level, from its release 1.2 routed DEF
# $(1) DEF, $(2) table, $(3) LEFs, $(4) plan options
define spare_plan
	mkdir -p $(SPARE_BUILD)
	openroad -python flow/spare_plan.py $(1) $(2) $(addprefix --lef ,$(3)) $(4) > $(2:.txt=.log) 2>&1 \
	  || { grep "^spare plan" $(2:.txt=.log); exit 1; }
	grep "^spare plan" $(2:.txt=.log)
endef

# The stage under the flow's run target, then the final report and GDS merge of the new variant
# No timing ECO follows, so the constraints are the start's.
# $(1) flow's make command, $(2) flow's work folder, $(3) design, $(4) start variant, $(5) table, $(6) new variant
define spare_run
	test -s $(call eco_results,$(2),$(3),$(4))/6_final.odb
	rm -rf $(foreach folder,results logs reports objects,$(2)/$(folder)/asap7/$(3)/$(6))
	mkdir -p $(call eco_results,$(2),$(3),$(6)) $(2)/logs/asap7/$(3)/$(6)
	cp $(addprefix $(call eco_results,$(2),$(3),$(4))/,1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc) $(call eco_results,$(2),$(3),$(6))/
	set -o pipefail; \
	SPARE_IN=$(call eco_results,$(2),$(3),$(4))/6_final.odb SPARE_TABLE=$(abspath $(5)) \
	SPARE_OUT=$(call eco_results,$(2),$(3),$(6)) SPARE_THREADS=$(SPARE_THREADS) \
	$(1) FLOW_VARIANT=$(6) NUM_CORES=$(SPARE_THREADS) run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=6_0_spare \
	  | grep --line-buffered -E "^spare:|ERROR|^Error"
	cp $(call eco_results,$(2),$(3),$(4))/6_final.sdc $(call eco_results,$(2),$(3),$(6))/6_1_fill.sdc
	cp $(call eco_results,$(2),$(3),$(4))/6_final.sdc $(call eco_results,$(2),$(3),$(6))/6_final.sdc
	$(1) FLOW_VARIANT=$(6) NUM_CORES=$(SPARE_THREADS) do-6_report do-gds > $(2)/logs/asap7/$(3)/$(6)/6_spare_finish.log 2>&1 \
	  || { tail -20 $(2)/logs/asap7/$(3)/$(6)/6_spare_finish.log; exit 1; }
	for kind in odb def gds v spef sdc; do test -s $(call eco_results,$(2),$(3),$(6))/6_final.$$kind || exit 1; done
	head -24 $(call eco_results,$(2),$(3),$(6))/spare_report.txt
endef

# Slice
SPARE_SLICE_FROM  = $(SLICE_RESULTS_BASE)/$(SLICE_OUTLINE)_eco1
SPARE_SLICE_TABLE = $(SPARE_BUILD)/slice_$(SLICE_OUTLINE)_islands.txt
SPARE_SLICE_MOVES = $(wildcard flow/mqa_slice/spare_moves_$(SLICE_OUTLINE).txt)
SPARE_SLICE_LEFS  = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

.PHONY: slice-spare slice-spare-plan slice-spare-views
slice-spare-plan:
	$(call spare_plan,$(SPARE_SLICE_FROM)/6_final.def,$(SPARE_SLICE_TABLE),$(SPARE_SLICE_LEFS),\
	  --halo $(SPARE_HALO) --bound-pct $(call spare_bound,$(SLICE_OUTLINE)) $(addprefix --moves ,$(SPARE_SLICE_MOVES)))

slice-spare: slice-spare-plan
	@echo "slice: spare islands on the release 1.2 $(SLICE_OUTLINE) layout into $(SLICE_OUTLINE)_spare"
	$(call spare_run,$(SLICE_ORFS),$(SLICE_WORK),mqa_slice,$(SLICE_OUTLINE)_eco1,$(SPARE_SLICE_TABLE),$(SLICE_OUTLINE)_spare)

slice-spare-views:
	$(MAKE) slice-views SLICE_OUTLINE=$(SLICE_OUTLINE) SLICE_VIEWS=$(SLICE_BUILD)/views_$(SLICE_OUTLINE)_spare \
	  SLICE_VIEW_RESULTS=$(SLICE_RESULTS_BASE)/$(SLICE_OUTLINE)_spare

# Top: its own islands, then the merge with the slice of the same build
TOP_SPARE_FROM    = $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)_eco1
TOP_SPARE_RESULTS = $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)_spare
TOP_SPARE_SLICE   = $(SLICE_RESULTS_BASE)/$(TOP_OUTLINE)_spare
TOP_SPARE_TABLE   = $(SPARE_BUILD)/top_$(TOP_OUTLINE)_islands.txt
TOP_SPARE_MOVES   = $(wildcard flow/cordoba_mqa/spare_moves_$(TOP_OUTLINE).txt)
TOP_SPARE_LEFS    = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SLICE_BUILD)/views_$(TOP_OUTLINE)_eco1/mqa_slice.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef
TOP_SPARE_SETTINGS = TOP_SLICE_VIEWS=$(SLICE_BUILD)/views_$(TOP_OUTLINE)_spare TOP_FINAL=$(TOP_SPARE_RESULTS) \
  SLICE_FINAL_DIR=$(TOP_SPARE_SLICE) TOP_VIEWS=$(TOP_BUILD)/views_$(TOP_OUTLINE)_spare \
  LIBERTY_FLAT=$(TOP_BUILD)/liberty_flat_$(TOP_OUTLINE)_spare

.PHONY: top-spare top-spare-plan top-spare-views top-spare-flat
top-spare-plan:
	$(call spare_plan,$(TOP_SPARE_FROM)/6_final.def,$(TOP_SPARE_TABLE),$(TOP_SPARE_LEFS),--halo $(SPARE_HALO) \
	  $(addprefix --moves ,$(TOP_SPARE_MOVES)))

top-spare: top-spare-plan
	@echo "top: spare islands on the release 1.2 $(TOP_OUTLINE) layout into $(TOP_OUTLINE)_spare, slice of $(TOP_SPARE_SLICE)"
	test -s $(TOP_SPARE_SLICE)/6_final.gds && test -s $(SLICE_BUILD)/views_$(TOP_OUTLINE)_spare/mqa_slice.lef
	$(call spare_run,$(TOP_ORFS) SLICE_LEF=$(abspath $(SLICE_BUILD)/views_$(TOP_OUTLINE)_spare/mqa_slice.lef) \
	  SLICE_GDS=$(abspath $(TOP_SPARE_SLICE)/6_final.gds),$(abspath $(TOP_BUILD)),cordoba_mqa,$(TOP_OUTLINE)_eco1,\
	  $(TOP_SPARE_TABLE),$(TOP_OUTLINE)_spare)

top-spare-views:
	$(MAKE) --no-print-directory top-views TOP_OUTLINE=$(TOP_OUTLINE) $(TOP_SPARE_SETTINGS)

top-spare-flat:
	$(MAKE) --no-print-directory flat-timing flat-budgets TOP_OUTLINE=$(TOP_OUTLINE) FLAT_MODES="func shift" $(TOP_SPARE_SETTINGS)

# Own checks of the spare builds: scan shift through every chain, SLVT share and clock spread
SPARE_CHECK_BUILD = build/checks_spare
SPARE_CHECK_SETTINGS = CHECK_BUILD=$(SPARE_CHECK_BUILD) \
  CHECK_SLICE_RESULTS=$(SLICE_RESULTS_BASE)/$(CHECK_OUTLINE)_spare \
  CHECK_TOP_RESULTS=$(TOP_BUILD)/results/asap7/cordoba_mqa/$(CHECK_OUTLINE)_spare \
  CHECK_SLICE_LEF=$(SLICE_BUILD)/views_$(CHECK_OUTLINE)_spare/mqa_slice.lef \
  CHECK_SLICE_LIB=$(SLICE_BUILD)/views_$(CHECK_OUTLINE)_spare/mqa_slice_slow.lib

.PHONY: spare-checks spare-pin-table
spare-checks:
	$(MAKE) --no-print-directory scan-flush-slice scan-flush-top check-slvt check-clock CHECK_OUTLINE=$(CHECK_OUTLINE) \
	  $(SPARE_CHECK_SETTINGS)

# The spare exemptions of the scan flush, the clock check and the flat budgets, on a base slice whose tied spare flop has a functional name
SPARE_BAD = $(SPARE_CHECK_BUILD)/bad
SPARE_BAD_FROM = $(SLICE_RESULTS_BASE)/base_spare
.PHONY: spare-checks-bad
spare-checks-bad:
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)/slice
	for kind in v def spef; do \
	  sed -f tests/cases/spare_flop_functional_name.sed $(SPARE_BAD_FROM)/6_final.$$kind > $(SPARE_BAD)/slice/6_final.$$kind || exit 1; \
	done
	grep -q "notice_tied_held" $(SPARE_BAD)/slice/6_final.v
	! python3 scripts/scan_flush.py --top mqa_slice --netlist $(SPARE_BAD)/slice/6_final.v --chains 0-3 \
	  $(CHECK_MACRO_MODELS) --out $(SPARE_BAD)/scan_slice > $(SPARE_BAD)/scan_flush.log
	grep "^scan flush: 1 scan flops of mqa_slice .* not spare flops, such as notice_tied_held" $(SPARE_BAD)/scan_flush.log
	! DEF_FILE=$(SPARE_BAD)/slice/6_final.def LEF_FILES="$(CHECK_SLICE_LEFS)" SDC_FILE=constraints/mqa_slice.sdc \
	  CORNER=fast RC_FILE=$(CHECK_ASAP7)/setRC.tcl LIB_FILES="$(call check_cell_libs,FF) $(CHECK_SLICE_MACRO_LIBS)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl > $(SPARE_BAD)/check_clock.log
	grep "^clock check: 1 flops have their clock tied low but are not spare flops, such as notice_tied_held" $(SPARE_BAD)/check_clock.log
	! TOP_RESULTS=$(TOP_BUILD)/results/asap7/cordoba_mqa/base_spare SLICE_RESULTS=$(SPARE_BAD)/slice FLAT_CORNER=FF \
	  FLAT_LIBS="$(call FLAT_CORNER_LIBS,FF)" FLAT_TOP_SDC=$(FLAT_TOP_SDC_func) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_func) \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_budgets.tcl > $(SPARE_BAD)/flat_budgets.log 2>&1
	grep "^flat budgets: FAIL, u_slice0/notice_tied_held has no clock arrival and is not a spare flop" $(SPARE_BAD)/flat_budgets.log
	@echo "spare-checks-bad: the scan flush, the clock check and the flat budgets failed on a tied flop that is not a spare"

# Pin rule of the spare builds: the same pins as the released base and late outlines
spare-pin-table:
	python3 scripts/pin_table.py $(TOP_BUILD)/views_base_spare/cordoba_mqa.lef $(TOP_BUILD)/views_late_spare/cordoba_mqa.lef \
	  --same $(TOP_BUILD)/views_1ghz_spare/cordoba_mqa.lef --same $(TOP_BUILD)/views_base/cordoba_mqa.lef \
	  > $(TOP_BUILD)/pin_table_spare.rst
	grep "^pin table:" $(TOP_BUILD)/pin_table_spare.rst

.DEFAULT_GOAL := $(SPARE_SAVED_GOAL)

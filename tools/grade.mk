# Path groups of the routed layouts at the 1 GHz grade

# Keep the including Makefile's default goal
GRADE_SAVED_GOAL := $(.DEFAULT_GOAL)

GRADE_OUTLINE       ?= base
GRADE_BUILD         ?= build/grade_baseline
GRADE_THREADS       ?= 4
GRADE_SLICE_RESULTS ?= build/flow_slice/orfs/results/asap7/mqa_slice/$(GRADE_OUTLINE)
GRADE_TOP_RESULTS   ?= build/flow_top/results/asap7/cordoba_mqa/$(GRADE_OUTLINE)
GRADE_SLICE_VIEWS   ?= build/flow_slice/views_$(GRADE_OUTLINE)
GRADE_SLICE_SDC     ?= constraints/mqa_slice_1ghz.sdc
GRADE_TOP_SDC       ?= constraints/cordoba_mqa_1ghz.sdc
GRADE_VT_TAGS       ?= LVT RVT $(if $(filter 1ghz,$(GRADE_OUTLINE)),SLVT)
GRADE_LIB_DIR       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LAYPNR              ?= /usr/local/bin/laypnr

# Kit libraries of one corner, memories last
grade_libs = $(foreach vt,$(GRADE_VT_TAGS),\
  $(GRADE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(GRADE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(GRADE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(GRADE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(GRADE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeram7_256x256,$(GRADE_LIB_DIR)/$(name).lib)

# One level, one check and corner: level, check, corner, slice view, netlists, top, SPEF, constraints
grade_level = GRADE_LEVEL=$(1) GRADE_CHECK=$(2) GRADE_CORNER=$(3) GRADE_OUT=$(GRADE_BUILD) \
  GRADE_LIBS="$(call grade_libs,$(3)) $(4)" GRADE_NETLISTS="$(5)" GRADE_TOP=$(6) GRADE_SPEF=$(7) GRADE_SDC=$(8) \
  GRADE_SLICE_SPEF=$(GRADE_SLICE_RESULTS)/6_final.spef \
  $(LAYPNR) -threads $(GRADE_THREADS) -exit scripts/grade_path_groups.tcl > $(GRADE_BUILD)/$(1).$(2).log 2>&1; \
  grep "^grade:" $(GRADE_BUILD)/$(1).$(2).log; grep -q "^grade: done" $(GRADE_BUILD)/$(1).$(2).log

grade_slice = $(call grade_level,slice,$(1),$(2),,$(GRADE_SLICE_RESULTS)/6_final.v,mqa_slice,$(or $(3),$(GRADE_SLICE_RESULTS)/6_final.spef),$(or $(4),$(GRADE_SLICE_SDC)))
grade_top   = $(call grade_level,top,$(1),$(2),$(GRADE_SLICE_VIEWS)/mqa_slice_$(3).lib,$(GRADE_TOP_RESULTS)/6_final.v,cordoba_mqa,$(GRADE_TOP_RESULTS)/6_final.spef,$(GRADE_TOP_SDC))
grade_flat  = $(call grade_level,flat,$(1),$(2),,$(GRADE_SLICE_RESULTS)/6_final.v $(GRADE_TOP_RESULTS)/6_final.v,cordoba_mqa,$(GRADE_TOP_RESULTS)/6_final.spef,$(GRADE_TOP_SDC))

.PHONY: grade-paths grade-paths-bad

# Setup at the slow corner and hold at the fast one, then the table of the setup groups
grade-paths:
	@mkdir -p $(GRADE_BUILD)
	@$(call grade_slice,setup,SS)
	@$(call grade_top,setup,SS,slow)
	@$(call grade_flat,setup,SS)
	@$(call grade_slice,hold,FF)
	@$(call grade_top,hold,FF,fast)
	@$(call grade_flat,hold,FF)
	GRADE_LEVEL=table GRADE_OUT=$(GRADE_BUILD) GRADE_TABLE_LEVELS="slice top flat" tclsh scripts/grade_path_groups.tcl

# The script must fail on a missing SPEF and on a clock so slow that no path is near the limit
GRADE_BAD := $(GRADE_BUILD)/bad
grade-paths-bad: GRADE_BUILD := $(GRADE_BAD)
grade-paths-bad:
	@mkdir -p $(GRADE_BAD)
	@echo "grade: slice timed without its SPEF"
	@! ( $(call grade_slice,setup,SS,$(GRADE_BAD)/missing.spef) )
	grep -q "^grade: FAIL, $(GRADE_BAD)/missing.spef is missing" $(GRADE_BAD)/slice.setup.log
	sed -f tests/cases/grade_slow_clock.sed $(GRADE_SLICE_SDC) > $(GRADE_BAD)/slow_clock.sdc
	@echo "grade: slice timed at a 100 ns clock"
	@! ( $(call grade_slice,setup,SS,,$(GRADE_BAD)/slow_clock.sdc) )
	grep -q "^grade: FAIL, no setup path under 100 ps" $(GRADE_BAD)/slice.setup.log

.DEFAULT_GOAL := $(GRADE_SAVED_GOAL)

# Slice flow with gatesyn, laypnr and eqcheck

SLICE_BUILD    ?= build/flow_slice
SLICE_THREADS  ?= 4
SLICE_OUTLINE  ?= base
SLICE_CONFIG   := flow/mqa_slice/$(if $(filter late 1ghz,$(SLICE_OUTLINE)),config_$(SLICE_OUTLINE).mk,config.mk)
SLICE_SUFFIX   := $(if $(filter late 1ghz,$(SLICE_OUTLINE)),_$(SLICE_OUTLINE))

# The 1 GHz grade has constraints, a netlist and SLVT cells of its own
SLICE_GRADE    := $(if $(filter 1ghz,$(SLICE_OUTLINE)),_1ghz)
SLICE_FLOW_SDC := constraints/mqa_slice$(SLICE_GRADE)_flow.sdc
SLICE_FUNC_SDC := constraints/mqa_slice$(SLICE_GRADE).sdc
SLICE_SHIFT_SDC := constraints/mqa_slice$(SLICE_GRADE)_shift.sdc
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
LAYPNR         ?= /usr/local/bin/laypnr

# Keep the including Makefile's default goal
SLICE_SAVED_GOAL := $(.DEFAULT_GOAL)

# RTL of the slice, macro models aside: the released RTL with engineering changes 1 and 2
include eco/sources.mk
SLICE_DESIGN ?= designs/mqa_slice_eco2.json
SLICE_RTL = $(filter-out rtl/macros/%,$(shell jq -r '.files[]' $(SLICE_DESIGN)))

# Slow corner libraries, LVT first, memories last
SLICE_VT_TAGS  = LVT RVT $(if $(SLICE_GRADE),SLVT)
SLICE_LIB_DIR  = $(ASAP7_DIR)/lib/NLDM
SLICE_SLOW_LIBS = $(foreach vt,$(SLICE_VT_TAGS),\
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(SLICE_LIB_DIR)/fakeram_256x128.lib $(SLICE_LIB_DIR)/fakeregfile_128x64.lib
SLICE_LEFS = $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(if $(SLICE_GRADE),$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef

# Synthesis
SLICE_SYNTH := $(SLICE_BUILD)/synth$(SLICE_GRADE)
SLICE_NETLIST := $(SLICE_SYNTH)/mqa_slice.v

include tools/digest.mk

# Four builds from other seeds, the best kept
# With one build the grade's routed slice filled 52.38% of its core, over the 52.2% window, and with four 52.12%.
SLICE_SYNTH_TRIES ?= 4

$(SLICE_SYNTH).inputs: $(SLICE_RTL) $(SLICE_FLOW_SDC) tools/synth_slice.tcl $(SLICE_SLOW_LIBS) $(SLICE_LEFS) input-digest-always
	$(call input_digest,$(SLICE_SLOW_LIBS) tries $(SLICE_SYNTH_TRIES))

$(SLICE_NETLIST): $(SLICE_SYNTH).inputs
	rm -rf $(SLICE_SYNTH) && mkdir -p $(SLICE_SYNTH)
	SYNTH_DIR=$(SLICE_SYNTH) SYNTH_THREADS=$(SLICE_THREADS) SYNTH_TRIES=$(SLICE_SYNTH_TRIES) SLICE_RTL="$(SLICE_RTL)" SLICE_SDC=$(SLICE_FLOW_SDC) \
	SYNTH_LIBS="$(SLICE_SLOW_LIBS)" SYNTH_LEFS="$(SLICE_LEFS)" TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	SDC_HELPER_DIR=/opt/signoff gatesyn tools/synth_slice.tcl > $(SLICE_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(SLICE_SYNTH)/synth.log; exit 1; }
	grep "^Note: \[FLOW-04[06]\]" $(SLICE_SYNTH)/synth.log

.PHONY: slice-synth
slice-synth: $(SLICE_NETLIST)

# Layout through placement
SLICE_WORK    := $(abspath $(SLICE_BUILD)/orfs)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/mqa_slice/$(SLICE_OUTLINE)
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/mqa_slice/$(SLICE_OUTLINE)
SLICE_ORFS = $(MAKE) -C $(SLICE_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(SLICE_THREADS) SLICE_NETLIST=$(abspath $(SLICE_NETLIST))

.PHONY: slice-place
slice-place: $(SLICE_NETLIST)
	mkdir -p $(SLICE_WORK)
	$(SLICE_ORFS) clean_synth clean_floorplan clean_place
	$(SLICE_ORFS) place

# Clock tree, routing and finishing, each from the database of the stage before
.PHONY: slice-cts slice-grt slice-droute slice-finish slice-layout
slice-cts:
	$(SLICE_ORFS) do-cts

slice-grt:
	$(SLICE_ORFS) do-grt

slice-droute:
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

slice-finish:
	$(SLICE_ORFS) do-finish do-gds
	test -s $(SLICE_RESULTS)/6_final.def && test -s $(SLICE_RESULTS)/6_final.gds

slice-layout: slice-cts slice-grt slice-droute slice-finish

# Placement checks
.PHONY: slice-place-check
slice-place-check:
	RESULTS_DIR=$(SLICE_RESULTS) SLOW_LIBS="$(SLICE_SLOW_LIBS)" SDC_FILE=$(abspath $(SLICE_FLOW_SDC)) PLATFORM_DIR=$(ASAP7_DIR) \
	$(LAYPNR) -threads $(SLICE_THREADS) -exit flow/mqa_slice/check_place.tcl 2>&1 | tee $(SLICE_BUILD)/check_place$(SLICE_SUFFIX).log
	! grep -E "\[WARNING STA-[0-9]+\].*not found" $(SLICE_BUILD)/check_place$(SLICE_SUFFIX).log
	grep -q "^PLACE CHECK PASS" $(SLICE_BUILD)/check_place$(SLICE_SUFFIX).log

# Picture of the placed slice
.PHONY: slice-image
slice-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_DIR) CELL_LEFS="$(SLICE_LEFS)" PLACED_DEF=$(SLICE_RESULTS)/3_place.def \
	IMAGE=$(abspath $(SLICE_BUILD))/slice_place$(SLICE_SUFFIX).png openroad -threads $(SLICE_THREADS) -exit flow/mqa_slice/image.tcl

# Abstract, timing views and mode constraints of the slice, routed unless SLICE_VIEW_STAGE names another stage, one session a view
# With several corners loaded in one session, a model takes the slow clock to output at every corner.
SLICE_VIEWS := $(SLICE_BUILD)/views_$(SLICE_OUTLINE)
slice_corner_libs = $(foreach vt,$(SLICE_VT_TAGS),\
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(SLICE_LIB_DIR)/fakeram_256x128.lib $(SLICE_LIB_DIR)/fakeregfile_128x64.lib
SLICE_VIEW_STAGE ?= 6_final

# The grade's routed slice is the one after its post-route ECO
SLICE_VIEW_RESULTS = $(if $(and $(SLICE_GRADE),$(filter 6_final,$(SLICE_VIEW_STAGE))),$(SLICE_RESULTS)_eco,$(SLICE_RESULTS))
slice_view = VIEW=$(1) VIEW_STAGE=$(SLICE_VIEW_STAGE) VIEW_DIR=$(SLICE_VIEWS) VIEW_LIBS="$(call slice_corner_libs,$(2))" RESULTS_DIR=$(SLICE_VIEW_RESULTS) \
  SDC_FILE=$(abspath $(or $(3),$(SLICE_FLOW_SDC))) PLATFORM_DIR=$(ASAP7_DIR) \
  $(LAYPNR) -threads $(SLICE_THREADS) -exit flow/mqa_slice/write_views.tcl > $(SLICE_VIEWS)/$(1).log 2>&1 \
  || { tail -20 $(SLICE_VIEWS)/$(1).log; exit 1; }

# The routed slice also hands over its layout, netlist and parasitics
SLICE_VIEW_LAYOUT = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),6_final.gds 6_final.v 6_final.spef)
SLICE_VIEW_FILES  = mqa_slice.lef mqa_slice_slow.lib mqa_slice_typical.lib mqa_slice_fast.lib mqa_slice_func.sdc \
  mqa_slice_shift.sdc $(SLICE_VIEW_LAYOUT)

.PHONY: slice-views slice-views-late
slice-views:
	@echo "slice: views of the $(SLICE_OUTLINE) outline at $(SLICE_VIEW_STAGE) from $(SLICE_VIEW_RESULTS) in $(SLICE_VIEWS)"
	rm -rf $(SLICE_VIEWS) && mkdir -p $(SLICE_VIEWS)
	$(call slice_view,lef,SS)
	$(call slice_view,slow,SS)
	$(call slice_view,typical,TT)
	$(call slice_view,fast,FF)
	$(call slice_view,func,SS,$(SLICE_FUNC_SDC))
	$(call slice_view,shift,SS,$(SLICE_SHIFT_SDC))
	grep -c "^ *PIN " $(SLICE_VIEWS)/mqa_slice.lef
	grep -A4 "PIN VDD" $(SLICE_VIEWS)/mqa_slice.lef | grep -q "LAYER M6"
	$(if $(SLICE_VIEW_LAYOUT),cp $(addprefix $(SLICE_VIEW_RESULTS)/,$(SLICE_VIEW_LAYOUT)) $(SLICE_VIEWS)/)
	python3 scripts/check_views.py --cell mqa_slice --dir $(SLICE_VIEWS) --files $(SLICE_VIEW_FILES) \
	  $(if $(SLICE_VIEW_LAYOUT),--gds $(SLICE_VIEWS)/6_final.gds --memory fakeram_256x128 --memory fakeregfile_128x64 \
	  --rules $(ASAP7_DIR)/rcx_patterns.rules)

slice-views-late:
	$(MAKE) -f tools/slice.mk slice-views SLICE_OUTLINE=late

# Model of the LVT kit cells for simulators other than sign-off's
# The platform ships Verilog for its RVT cells only, and the LVT cells behave alike, so a run-time copy takes their names.
SLICE_LVT_MODEL := $(SLICE_BUILD)/cells/asap7_seq_lvt.v

$(SLICE_LVT_MODEL):
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $@

# Equivalence of the placed netlist with the RTL
# eqcheck refuses inputs reached through a link and inputs in its own folder, so it runs in the real build folder with its inputs one level down.
SLICE_EQ = $(realpath $(dir $(SLICE_BUILD)))/$(notdir $(SLICE_BUILD))/eq
SLICE_EQ_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SLICE_SLOW_LIBS),'$(lib)'))
comma := ,

.PHONY: slice-eq
slice-eq:
	rm -rf $(SLICE_EQ) && mkdir -p $(SLICE_EQ)/in
	gatesyn ref --top mqa_slice $(foreach lib,$(SLICE_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(SLICE_EQ)/in/ref.v --findings $(SLICE_EQ)/in/findings.txt $(SLICE_RTL)
	RESULTS_DIR=$(SLICE_RESULTS) EQ_NETLIST=$(SLICE_EQ)/in/net.v $(LAYPNR) -exit tools/eq_netlist.tcl
	cp -r $(SLICE_SYNTH)/stages $(SLICE_EQ)/in/stages
	sed "s|LIBERTY_FILES|$(SLICE_EQ_LIBS)|" tools/eq_slice.yaml > $(SLICE_EQ)/job.yaml
	cd $(SLICE_EQ) && eqcheck --config job.yaml

# Hold cells of the routed slice by what they feed
.PHONY: slice-hold-classes
slice-hold-classes:
	DB=$(SLICE_RESULTS)/6_final.odb $(LAYPNR) -exit scripts/hold_classes.tcl | grep "^hold"

# Flow check for every landing
.PHONY: slice-ci
slice-ci:
	$(MAKE) -f tools/slice.mk slice-synth
	$(MAKE) -f tools/slice.mk slice-place
	$(MAKE) -f tools/slice.mk slice-place-check
	$(MAKE) -f tools/slice.mk slice-eq

.DEFAULT_GOAL := $(SLICE_SAVED_GOAL)

# Top-level synthesis and placement

# Keep the including Makefile's default goal
TOP_SAVED_GOAL := $(.DEFAULT_GOAL)

TOP_OUTLINE ?= base
TOP_THREADS ?= 4
TOP_BUILD   ?= build/flow_top
TOP_SYNTH   := $(TOP_BUILD)/synth_$(TOP_OUTLINE)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)
TOP_CONFIG  := flow/cordoba_mqa/$(if $(filter late,$(TOP_OUTLINE)),config_late.mk,config.mk)
TOP_RTL     ?= $(filter-out rtl/macros/%,$(shell jq -r ".files[]" design.json))
TOP_SDC     := constraints/cordoba_mqa_flow.sdc
TOP_PLACED  := $(TOP_RESULTS)/3_3_place_gp.def

LAYPNR  ?= /usr/local/bin/laypnr
ASAP7   := $(FLOW_HOME)/platforms/asap7

# Slice views of the same outline
TOP_SLICE_VIEWS ?= build/flow_slice/views_$(TOP_OUTLINE)
SLICE_LEF       ?= $(TOP_SLICE_VIEWS)/mqa_slice.lef
SLICE_LIB       ?= $(TOP_SLICE_VIEWS)/mqa_slice_slow.lib
SLICE_FAST_LIB  ?= $(TOP_SLICE_VIEWS)/mqa_slice_fast.lib

# Slow corner first, since the first library sets the units, then the macros
TOP_LIBS := $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
            $(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
            $(SLICE_LIB) $(ASAP7)/lib/NLDM/fakeram7_256x256.lib
TOP_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(SLICE_LEF) $(ASAP7)/lef/fakeram7_256x256.lef

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
           SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/cordoba_mqa.v) \
           SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB)) \
           PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_noise_cures.tcl)

.PHONY: top-synth top-place top-report top-image top-image-routed top-check top-check-bad
.PHONY: top-cts top-grt top-route top-finish top-layout flat-timing flat-timing-bad

# Slice views of the same outline, from a placed slice, when they are missing
$(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) &:
	$(MAKE) -f tools/slice.mk slice-synth slice-place slice-views SLICE_OUTLINE=$(TOP_OUTLINE)

top-synth: $(TOP_SYNTH)/cordoba_mqa.v

include tools/digest.mk

$(TOP_SYNTH).inputs: $(TOP_RTL) $(TOP_SDC) $(SLICE_LIB) $(SLICE_LEF) tools/synth_top.tcl $(TOP_LIBS) input-digest-always
	$(call input_digest,$(TOP_LIBS))

$(TOP_SYNTH)/cordoba_mqa.v: $(TOP_SYNTH).inputs
	@mkdir -p $(TOP_SYNTH)
	@echo "top: synthesis of the $(TOP_OUTLINE) outline, log in $(TOP_SYNTH)/synth.log"
	SYNTH_DIR=$(TOP_SYNTH) SYNTH_THREADS=$(TOP_THREADS) SYNTH_LIBS="$(TOP_LIBS)" \
	TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(TOP_LEFS)" \
	TOP_RTL="$(TOP_RTL)" SDC_HELPER_DIR=/opt/signoff TOP_SDC=$(TOP_SDC) \
	gatesyn tools/synth_top.tcl > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	grep "^Note: \[FLOW-04[06]\]" $(TOP_SYNTH)/synth.log

top-place: $(TOP_PLACED)

TOP_HOOKS := $(addprefix flow/cordoba_mqa/,config.mk floorplan.tcl pins.tcl tapcell.tcl pdn.tcl fastroute.tcl \
               global_place_hook.tcl write_placed_def.tcl) flow/mqa_slice/scan_swap.tcl flow/mqa_slice/scan_stitch.tcl

$(TOP_RESULTS).place.inputs: $(TOP_SYNTH)/cordoba_mqa.v $(TOP_CONFIG) $(TOP_HOOKS) $(SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) \
  input-digest-always
	$(call input_digest,$(TOP_OUTLINE))

# The flow's own rules go by date and do not see the hooks, so its stages are cleaned first.
$(TOP_PLACED): $(TOP_RESULTS).place.inputs
	@echo "top: floorplan and global placement of the $(TOP_OUTLINE) outline"
	$(TOP_ORFS) clean_synth clean_floorplan clean_place
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/3_3_place_gp.odb

top-report: $(TOP_PLACED)
	@echo "top: timing of the placed $(TOP_OUTLINE) outline"
	RESULTS_DIR=$(TOP_RESULTS) TOP_SDC=$(TOP_SDC) TOP_LIBS="$(TOP_LIBS)" PLATFORM_DIR=$(ASAP7) \
	$(LAYPNR) -exit flow/cordoba_mqa/report_placed.tcl | tee $(TOP_RESULTS)/placed_timing.rpt

top-image: $(TOP_PLACED)
	QT_QPA_PLATFORM=offscreen LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" DEF=$(TOP_PLACED) \
	IMAGE=$(TOP_BUILD)/top_place$(if $(filter late,$(TOP_OUTLINE)),_late).png \
	openroad -no_init -exit flow/cordoba_mqa/save_image.tcl

top-image-routed:
	QT_QPA_PLATFORM=offscreen LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" DEF=$(TOP_RESULTS)/6_final.def \
	IMAGE=$(TOP_BUILD)/top_routed$(if $(filter late,$(TOP_OUTLINE)),_late).png \
	openroad -no_init -exit flow/cordoba_mqa/save_image.tcl
	$(PYTHON_EXE) scripts/scale_image.py $(TOP_BUILD)/top_routed$(if $(filter late,$(TOP_OUTLINE)),_late).png \
	  $(TOP_BUILD)/top_routed$(if $(filter late,$(TOP_OUTLINE)),_late)_900.png 900

top-check: $(TOP_PLACED)
	openroad -python scripts/check_floorplan.py $(TOP_PLACED) $(TOP_CONFIG) SLICE_LEF=$(abspath $(SLICE_LEF))

# The check must fail on a layout with one west pin in the north strip
top-check-bad: $(TOP_PLACED)
	sed -f tests/cases/north_strip_pin.sed $(TOP_PLACED) > $(TOP_BUILD)/north_strip_pin.def
	! openroad -python scripts/check_floorplan.py $(TOP_BUILD)/north_strip_pin.def $(TOP_CONFIG) \
	  SLICE_LEF=$(abspath $(SLICE_LEF)) > $(TOP_BUILD)/north_strip_pin.log 2>&1
	grep "pin band: FAIL.*entry0_valid at y 285" $(TOP_BUILD)/north_strip_pin.log

# Clock tree, routing and finishing, each from the database of the stage before
top-cts:
	@echo "top: placement repair, detailed placement and clock tree of the $(TOP_OUTLINE) outline"
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	grep -E "^cts:|^worst slack|^tns" $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_OUTLINE)/4_1_cts.log

top-grt:
	@echo "top: global route of the $(TOP_OUTLINE) outline"
	$(TOP_ORFS) do-grt
	grep -E "GRT-0096|GRT-0115|overflow" $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_OUTLINE)/5_1_grt.log | tail -5

top-route:
	@echo "top: detailed route and filler cells of the $(TOP_OUTLINE) outline"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-0199|Number of violations" $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_OUTLINE)/5_2_route.log | tail -3

top-finish:
	@echo "top: final report and GDS merge of the $(TOP_OUTLINE) outline"
	$(TOP_ORFS) do-finish do-gds
	test -s $(TOP_RESULTS)/6_final.def && test -s $(TOP_RESULTS)/6_final.gds

top-layout: top-cts top-grt top-route top-finish

# Abstract and timing views of the routed top, one session a view
# With several corners loaded in one session, a model takes the slow clock to output at every corner.
TOP_VIEWS := $(TOP_BUILD)/views_$(TOP_OUTLINE)
top_corner_libs = $(call FLAT_CORNER_LIBS,$(1)) $(TOP_SLICE_VIEWS)/mqa_slice_$(2).lib
top_view = VIEW=$(1) VIEW_DIR=$(TOP_VIEWS) VIEW_LIBS="$(call top_corner_libs,$(2),$(3))" RESULTS_DIR=$(TOP_RESULTS) \
  SDC_FILE=$(abspath $(TOP_SDC)) $(LAYPNR) -threads $(TOP_THREADS) -exit flow/cordoba_mqa/write_views.tcl \
  > $(TOP_VIEWS)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }

.PHONY: top-views
top-views:
	@echo "top: views of the routed $(TOP_OUTLINE) outline in $(TOP_VIEWS)"
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	$(call top_view,lef,SS,slow)
	$(call top_view,slow,SS,slow)
	$(call top_view,typical,TT,typical)
	$(call top_view,fast,FF,fast)
	grep -c "^ *PIN " $(TOP_VIEWS)/cordoba_mqa.lef
	python3 scripts/check_abstract_m7.py $(TOP_VIEWS)/cordoba_mqa.lef $(TOP_VIEWS)/reserved_m7.txt
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/

# The abstract check must fail on an abstract with an M7 wire in a reserved group
.PHONY: top-views-bad
top-views-bad:
	! python3 scripts/check_abstract_m7.py tests/cases/abstract_m7_closed.lef tests/cases/abstract_m7_groups.txt \
	  > $(TOP_BUILD)/abstract_m7_closed.log
	grep "^abstract M7 check: 1 M7 rectangles reach into reserved groups" $(TOP_BUILD)/abstract_m7_closed.log

# Scan links and hold buffers of the routed top
.PHONY: trace-scan-links
trace-scan-links:
	DB=$(TOP_RESULTS)/6_final.odb $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/trace_scan_links.tcl \
	  | grep -E "^(scan links|hold buffers)"

# Flat timing of the routed top with every slice copy's routed netlist and parasitics
SLICE_RESULTS_DIR ?= build/flow_slice/orfs/results/asap7/mqa_slice/$(TOP_OUTLINE)
FLAT_CORNER_LIBS = $(foreach vt,LVT RVT,\
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                     $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                   $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeram7_256x256,$(ASAP7)/lib/NLDM/$(name).lib)

FLAT_MODES ?= func

flat-timing:
	@mkdir -p $(TOP_BUILD)/flat
	@for mode in $(FLAT_MODES); do \
	  TOP_RESULTS=$(TOP_RESULTS) SLICE_RESULTS=$(SLICE_RESULTS_DIR) FLAT_MODE=$$mode \
	  SLOW_LIBS="$(call FLAT_CORNER_LIBS,SS)" FAST_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log 2>&1; \
	  grep -E "^flat:|^worst slack|^tns" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log; \
	  grep -q "^flat: done" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log || exit 1; \
	done

# Flat timing must fail on constraints that the routed top misses
flat-timing-bad:
	@mkdir -p $(TOP_BUILD)/flat
	! TOP_RESULTS=$(TOP_RESULTS) SLICE_RESULTS=$(SLICE_RESULTS_DIR) FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_tight.sdc \
	  SLOW_LIBS="$(call FLAT_CORNER_LIBS,SS)" FAST_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(TOP_BUILD)/flat/tight.log 2>&1
	grep "^flat: FAIL, func worst max slack -" $(TOP_BUILD)/flat/tight.log

.DEFAULT_GOAL := $(TOP_SAVED_GOAL)

# Top-level synthesis and placement

include eco/sources.mk

# Keep the including Makefile's default goal
TOP_SAVED_GOAL := $(.DEFAULT_GOAL)

TOP_OUTLINE ?= base
TOP_THREADS ?= 4
TOP_BUILD   ?= build/flow_top
TOP_SYNTH   := $(TOP_BUILD)/synth_$(TOP_OUTLINE)
TOP_RESULTS := $(TOP_BUILD)/results/asap7/cordoba_mqa/$(TOP_OUTLINE)
TOP_CONFIG  := flow/cordoba_mqa/$(if $(filter late 1ghz,$(TOP_OUTLINE)),config_$(TOP_OUTLINE).mk,config.mk)
TOP_DESIGN  ?= designs/cordoba_mqa_eco2.json
TOP_RTL     ?= $(filter-out rtl/macros/%,$(shell jq -r ".files[]" $(TOP_DESIGN)))

# The 1 GHz grade has constraints and SLVT cells of its own
TOP_GRADE    := $(if $(filter 1ghz,$(TOP_OUTLINE)),_1ghz)
TOP_SDC      := constraints/cordoba_mqa$(TOP_GRADE)_flow.sdc
TOP_FUNC_SDC := constraints/cordoba_mqa$(TOP_GRADE).sdc
TOP_VT_TAGS  := LVT RVT $(if $(TOP_GRADE),SLVT)
TOP_PLACED  := $(TOP_RESULTS)/3_3_place_gp.def

# The grade's routed levels are those after their post-route ECO
TOP_FINAL   := $(TOP_RESULTS)$(if $(TOP_GRADE),_eco)

LAYPNR  ?= /usr/local/bin/laypnr
ASAP7   := $(FLOW_HOME)/platforms/asap7

# Slice views of the same outline
TOP_SLICE_VIEWS ?= build/flow_slice/views_$(TOP_OUTLINE)
SLICE_LEF       ?= $(TOP_SLICE_VIEWS)/mqa_slice.lef
SLICE_LIB       ?= $(TOP_SLICE_VIEWS)/mqa_slice_slow.lib
SLICE_FAST_LIB  ?= $(TOP_SLICE_VIEWS)/mqa_slice_fast.lib

# Slow corner first, since the first library sets the units, then the macros
TOP_LIBS := $(foreach vt,$(TOP_VT_TAGS),$(sort $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
            $(SLICE_LIB) $(ASAP7)/lib/NLDM/fakeram7_256x256.lib
TOP_LEFS := $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(if $(TOP_GRADE),$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef) $(SLICE_LEF) $(ASAP7)/lef/fakeram7_256x256.lef

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOP_THREADS) \
           SYNTH_NETLIST_FILES=$(abspath $(TOP_SYNTH)/cordoba_mqa.v) \
           SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB=$(abspath $(SLICE_LIB)) SLICE_FAST_LIB=$(abspath $(SLICE_FAST_LIB)) \
           PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_noise_cures.tcl)

.PHONY: top-synth top-place top-report top-image top-image-routed top-check top-check-bad
.PHONY: top-cts top-grt top-route top-finish top-layout flat-timing flat-timing-bad flat-budgets flat-budgets-bad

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
	IMAGE=$(TOP_BUILD)/top_place$(if $(filter base,$(TOP_OUTLINE)),,_$(TOP_OUTLINE)).png \
	openroad -no_init -exit flow/cordoba_mqa/save_image.tcl

top-image-routed:
	QT_QPA_PLATFORM=offscreen LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(TOP_LEFS)" DEF=$(TOP_FINAL)/6_final.def \
	IMAGE=$(TOP_BUILD)/top_routed$(if $(filter base,$(TOP_OUTLINE)),,_$(TOP_OUTLINE)).png \
	openroad -no_init -exit flow/cordoba_mqa/save_image.tcl
	$(PYTHON_EXE) scripts/scale_image.py $(TOP_BUILD)/top_routed$(if $(filter base,$(TOP_OUTLINE)),,_$(TOP_OUTLINE)).png \
	  $(TOP_BUILD)/top_routed$(if $(filter base,$(TOP_OUTLINE)),,_$(TOP_OUTLINE))_900.png 900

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

# GDS merge alone, into a variant that holds a routed top, with a given slice layout
.PHONY: top-eco1-merge
top-eco1-merge:
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO1_VARIANT) SLICE_GDS=$(TOP_ECO1_SLICE_GDS) do-gds \
	  > $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_ECO1_VARIANT)/6_eco1_merge.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/asap7/cordoba_mqa/$(TOP_ECO1_VARIANT)/6_eco1_merge.log; exit 1; }

# Abstract, timing views and mode constraints of the routed top, one session a view
# With several corners loaded in one session, a model takes the slow clock to output at every corner.
TOP_VIEWS := $(TOP_BUILD)/views_$(TOP_OUTLINE)
top_corner_libs = $(call FLAT_CORNER_LIBS,$(1)) $(TOP_SLICE_VIEWS)/mqa_slice_$(2).lib
top_view = VIEW=$(1) VIEW_DIR=$(or $(5),$(TOP_VIEWS)) VIEW_LIBS="$(call top_corner_libs,$(2),$(3))" RESULTS_DIR=$(TOP_FINAL) \
  SDC_FILE=$(abspath $(or $(4),$(TOP_SDC))) VIEW_MODEL_TCL=$(abspath tools/view_model.tcl) $(LAYPNR) -threads $(TOP_THREADS) -exit flow/cordoba_mqa/write_views.tcl \
  > $(or $(5),$(TOP_VIEWS))/$(1).log 2>&1 || { tail -20 $(or $(5),$(TOP_VIEWS))/$(1).log; exit 1; }
TOP_VIEW_FILES = cordoba_mqa.lef cordoba_mqa_slow.lib cordoba_mqa_typical.lib cordoba_mqa_fast.lib cordoba_mqa_func.sdc \
  cordoba_mqa_shift.sdc 6_final.gds 6_final.v 6_final.spef

.PHONY: top-views
top-views:
	@echo "top: views of the routed $(TOP_OUTLINE) outline in $(TOP_VIEWS)"
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	$(call top_view,lef,SS,slow)
	python3 scripts/top_abstract.py $(TOP_VIEWS)/cordoba_mqa_shapes.lef $(TOP_VIEWS)/reserved_m7.txt \
	  $(TOP_VIEWS)/supply_m9.txt $(TOP_VIEWS)/cordoba_mqa.lef
	grep -c "^ *PIN " $(TOP_VIEWS)/cordoba_mqa.lef
	python3 scripts/check_abstract_m7.py $(TOP_VIEWS)/cordoba_mqa.lef $(TOP_VIEWS)/reserved_m7.txt
	$(call top_view,slow,SS,slow)
	$(call top_view,typical,TT,typical)
	$(call top_view,fast,FF,fast)
	$(call top_view,func,SS,slow,$(TOP_FUNC_SDC))
	$(call top_view,shift,SS,slow,constraints/cordoba_mqa_shift.sdc)
	cp $(TOP_FINAL)/6_final.gds $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.spef $(TOP_VIEWS)/
	python3 scripts/check_views.py --cell cordoba_mqa --dir $(TOP_VIEWS) --files $(TOP_VIEW_FILES) \
	  --gds $(TOP_VIEWS)/6_final.gds --block mqa_slice 4 $(SLICE_FINAL_DIR)/6_final.gds --memory fakeram7_256x256 \
	  --memory fakeram_256x128 --memory fakeregfile_128x64 --rules $(ASAP7)/rcx_patterns.rules
	$(MAKE) --no-print-directory -f tools/top.mk liberty-flat

# The abstract check must fail on an abstract with an M7 wire in a reserved group
.PHONY: top-views-bad
top-views-bad:
	! python3 scripts/check_abstract_m7.py tests/cases/abstract_m7_closed.lef tests/cases/abstract_m7_groups.txt \
	  > $(TOP_BUILD)/abstract_m7_closed.log
	grep "^abstract M7 check: 1 M7 rectangles reach into reserved groups" $(TOP_BUILD)/abstract_m7_closed.log

# Top's Liberty against flat timing of the same ports, at both corners
# The figures are taken at zero port slew and the constraints' output load, and each view's delay arcs get the
# constraints' derates, which the view leaves to its reader. Views and flat timing agreed within 6 ps on the layouts
# of run 022, and the limit stays below the 25 ps of a clock port driver counted into every arc.
LIBERTY_FLAT        = $(TOP_BUILD)/liberty_flat_$(TOP_OUTLINE)
LIBERTY_FLAT_LIMIT ?= 10
LIBERTY_FLAT_LOAD  ?= 4
LIBERTY_FLAT_DERATE = 0.95 1.05
liberty_flat_figures = TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) CORNER=$(1) FIGURES=$(LIBERTY_FLAT)/$(1).tsv \
  PORT_LOAD=$(LIBERTY_FLAT_LOAD) SDC_FILE=$(TOP_VIEWS)/cordoba_mqa_$(1).sdc LIBS="$(call FLAT_CORNER_LIBS,$(2))" \
  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/liberty_flat.tcl > $(LIBERTY_FLAT)/$(1).log 2>&1 \
  || { tail -5 $(LIBERTY_FLAT)/$(1).log; exit 1; }; tail -3 $(LIBERTY_FLAT)/$(1).log
liberty_flat_compare = python3 scripts/liberty_flat.py --view $(2) --figures $(LIBERTY_FLAT)/$(1).tsv --corner $(1) \
  --load $(LIBERTY_FLAT_LOAD) --derate $(LIBERTY_FLAT_DERATE) --limit $(LIBERTY_FLAT_LIMIT)

.PHONY: liberty-flat liberty-flat-bad
liberty-flat:
	@echo "top: Liberty views of the $(TOP_OUTLINE) outline against flat timing"
	rm -rf $(LIBERTY_FLAT) && mkdir -p $(LIBERTY_FLAT)
	$(call liberty_flat_figures,slow,SS)
	$(call liberty_flat_figures,fast,FF)
	$(call liberty_flat_compare,slow,$(TOP_VIEWS)/cordoba_mqa_slow.lib) --table $(LIBERTY_FLAT)/slow_compared.tsv
	$(call liberty_flat_compare,fast,$(TOP_VIEWS)/cordoba_mqa_fast.lib) --table $(LIBERTY_FLAT)/fast_compared.tsv

# Both checks of the views must fail on the slow view relabelled as the fast one
VIEWS_BAD = $(TOP_BUILD)/views_slow_as_fast
liberty-flat-bad:
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD) $(LIBERTY_FLAT)
	test -s $(LIBERTY_FLAT)/fast.tsv || { $(call liberty_flat_figures,fast,FF); }
	cp $(TOP_VIEWS)/cordoba_mqa_slow.lib $(VIEWS_BAD)/
	sed -f tests/cases/views_slow_as_fast.sed $(TOP_VIEWS)/cordoba_mqa_slow.lib > $(VIEWS_BAD)/cordoba_mqa_fast.lib
	! cmp -s $(VIEWS_BAD)/cordoba_mqa_slow.lib $(VIEWS_BAD)/cordoba_mqa_fast.lib
	! $(call liberty_flat_compare,fast,$(VIEWS_BAD)/cordoba_mqa_fast.lib) > $(VIEWS_BAD)/liberty_flat.log
	grep "^liberty-flat fast: FAIL, .* over the limit" $(VIEWS_BAD)/liberty_flat.log
	! python3 scripts/check_views.py --cell cordoba_mqa --dir $(VIEWS_BAD) > $(VIEWS_BAD)/check_views.log
	grep "^views cordoba_mqa: FAIL, a fast clock-to-output is" $(VIEWS_BAD)/check_views.log

# Outline rule of the pins, and the pin table of the integration notes
# Refresh the table with: python3 scripts/pin_table.py BASE.lef LATE.lef --update doc/integration.rst
.PHONY: pin-table pin-table-bad
pin-table:
	python3 scripts/pin_table.py $(TOP_BUILD)/views_base/cordoba_mqa.lef $(TOP_BUILD)/views_late/cordoba_mqa.lef \
	  --same $(TOP_BUILD)/views_1ghz/cordoba_mqa.lef > $(TOP_BUILD)/pin_table.rst
	grep "^pin table:" $(TOP_BUILD)/pin_table.rst

# The rule must fail on a late abstract with one west pin moved, and on a grade's abstract with that pin moved
pin-table-bad:
	sed -f tests/cases/pin_table_moved_west.sed $(TOP_BUILD)/views_late/cordoba_mqa.lef > $(TOP_BUILD)/pin_table_moved_west.lef
	! cmp -s $(TOP_BUILD)/views_late/cordoba_mqa.lef $(TOP_BUILD)/pin_table_moved_west.lef
	! python3 scripts/pin_table.py $(TOP_BUILD)/views_base/cordoba_mqa.lef $(TOP_BUILD)/pin_table_moved_west.lef \
	  > $(TOP_BUILD)/pin_table_moved_west.log
	grep "^pin table: entry0_valid moves" $(TOP_BUILD)/pin_table_moved_west.log
	sed -f tests/cases/pin_table_moved_west.sed $(TOP_BUILD)/views_1ghz/cordoba_mqa.lef > $(TOP_BUILD)/pin_table_grade_moved_west.lef
	! cmp -s $(TOP_BUILD)/views_1ghz/cordoba_mqa.lef $(TOP_BUILD)/pin_table_grade_moved_west.lef
	! python3 scripts/pin_table.py $(TOP_BUILD)/views_base/cordoba_mqa.lef $(TOP_BUILD)/views_late/cordoba_mqa.lef \
	  --same $(TOP_BUILD)/pin_table_grade_moved_west.lef > $(TOP_BUILD)/pin_table_grade_moved_west.log
	grep "^pin table: entry0_valid is at" $(TOP_BUILD)/pin_table_grade_moved_west.log

# Scan links and hold buffers of the routed top
.PHONY: trace-scan-links
trace-scan-links:
	DB=$(TOP_RESULTS)/6_final.odb $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/trace_scan_links.tcl \
	  | grep -E "^(scan links|hold buffers)"

# Hold cells of the routed top by class, with their launch and capture groups
.PHONY: top-hold-classes
top-hold-classes:
	@mkdir -p $(TOP_BUILD)/hold
	DB=$(TOP_FINAL)/6_final.odb $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/hold_classes.tcl \
	  > $(TOP_BUILD)/hold/$(TOP_OUTLINE)_classes.log 2>&1
	grep "^hold" $(TOP_BUILD)/hold/$(TOP_OUTLINE)_classes.log

# Flat timing of the routed top with every slice copy's routed netlist and parasitics
SLICE_RESULTS_DIR ?= build/flow_slice/orfs/results/asap7/mqa_slice/$(TOP_OUTLINE)
SLICE_FINAL_DIR   ?= $(SLICE_RESULTS_DIR)$(if $(TOP_GRADE),_eco)
FLAT_CORNER_LIBS = $(foreach vt,$(TOP_VT_TAGS),\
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
	  TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) FLAT_MODE=$$mode FLAT_GRADE=$(TOP_GRADE) \
	  SLOW_LIBS="$(call FLAT_CORNER_LIBS,SS)" FAST_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log 2>&1; \
	  grep -E "^flat:|^worst slack|^tns" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log; \
	  grep -q "^flat: done" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_$$mode.log || exit 1; \
	done

# Flat timing must fail on constraints that the routed top misses
flat-timing-bad:
	@mkdir -p $(TOP_BUILD)/flat
	! TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) FLAT_MODE=func FLAT_SDC=tests/cases/flat_timing_tight.sdc \
	  SLOW_LIBS="$(call FLAT_CORNER_LIBS,SS)" FAST_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(TOP_BUILD)/flat/tight.log 2>&1
	grep "^flat: FAIL, func worst max slack -" $(TOP_BUILD)/flat/tight.log

# Slice input budgets held by the routed top, each corner and mode in a session of its own
FLAT_TOP_SDC_func    = constraints/cordoba_mqa$(TOP_GRADE).sdc
FLAT_TOP_SDC_shift   = constraints/cordoba_mqa_shift.sdc
FLAT_SLICE_SDC_func  = constraints/mqa_slice$(TOP_GRADE).sdc
FLAT_SLICE_SDC_shift = constraints/mqa_slice$(TOP_GRADE)_shift.sdc

flat_budget = TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) FLAT_CORNER=$(1) FLAT_LIBS="$(call FLAT_CORNER_LIBS,$(1))" \
  FLAT_MODE=$(2) FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(2)) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_$(2)) \
  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_budgets.tcl > $(TOP_BUILD)/flat/$(TOP_OUTLINE)_budgets_$(1)_$(2).log 2>&1; \
  grep "^flat budgets:" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_budgets_$(1)_$(2).log; \
  grep -q "^flat budgets: done" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_budgets_$(1)_$(2).log

flat-budgets:
	@mkdir -p $(TOP_BUILD)/flat
	@$(call flat_budget,FF,func)
	@$(call flat_budget,FF,shift)
	@$(call flat_budget,SS,func)
	@$(call flat_budget,SS,shift)

# The budget check must fail on a budget that the routed top does not give, and on a slice input without a minimum
flat-budgets-bad:
	@mkdir -p $(TOP_BUILD)/flat
	! TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) FLAT_CORNER=FF FLAT_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  FLAT_TOP_SDC=$(FLAT_TOP_SDC_func) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_func) FLAT_MIN_INPUT=150 $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_budgets.tcl > $(TOP_BUILD)/flat/budgets_bad.log 2>&1
	grep "^flat budgets: FAIL, [0-9]* slice inputs arrive less than 150 ps" $(TOP_BUILD)/flat/budgets_bad.log
	sed -f tests/cases/flat_budgets_no_credit_minimum.sed $(FLAT_SLICE_SDC_func) > $(TOP_BUILD)/flat/$(TOP_OUTLINE)_no_credit_minimum.sdc
	! TOP_RESULTS=$(TOP_FINAL) SLICE_RESULTS=$(SLICE_FINAL_DIR) FLAT_CORNER=FF FLAT_LIBS="$(call FLAT_CORNER_LIBS,FF)" \
	  FLAT_TOP_SDC=$(FLAT_TOP_SDC_func) FLAT_SLICE_SDC=$(TOP_BUILD)/flat/$(TOP_OUTLINE)_no_credit_minimum.sdc \
	  $(LAYPNR) -threads $(TOP_THREADS) -exit scripts/flat_budgets.tcl > $(TOP_BUILD)/flat/$(TOP_OUTLINE)_budgets_no_minimum.log 2>&1
	grep "^flat budgets: FAIL, u_slice[0-3]/disp_credit has no minimum" $(TOP_BUILD)/flat/$(TOP_OUTLINE)_budgets_no_minimum.log

.DEFAULT_GOAL := $(TOP_SAVED_GOAL)

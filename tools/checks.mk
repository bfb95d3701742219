# Project checks with poppy and laypnr

CHECK_BUILD   ?= build/checks
CHECK_THREADS ?= 4
CHECK_ASAP7   := $(FLOW_HOME)/platforms/asap7
LAYPNR        ?= /usr/local/bin/laypnr
CHECK_SECONDS ?= 3600

# Simulator command lines, in which the scripts fill in {files}, {top} and {module}
RESET_START_SEED ?= 7
export SCAN_SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) --timescale 1ns/10ps -f {files} --top {top}
export RESET_SIMULATE = poppy sim --threads $(CHECK_THREADS) --seed 1 -f {files} --top {top}
export RESET_SIMULATE_RANDOM = poppy sim --threads $(CHECK_THREADS) --seed 1 --two-state=random:$(RESET_START_SEED) --two-state-module {module} -f {files} --top {top}

# Layouts and netlists under test
CHECK_SLICE_RESULTS ?= build/flow_slice/orfs/results/asap7/mqa_slice/base
CHECK_TOP_RESULTS   ?= build/flow_top/results/asap7/cordoba_mqa/base
SCAN_SLICE_NETLIST  ?= $(CHECK_SLICE_RESULTS)/3_place.v
SCAN_TOP_NETLIST    ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_SLICE_DB      ?= $(CHECK_SLICE_RESULTS)/3_place.odb
CHECK_TOP_DB        ?= $(CHECK_TOP_RESULTS)/3_3_place_gp.def
CHECK_SLICE_LEF     ?= $(CHECK_SLICE_RESULTS)/mqa_slice.lef
CHECK_SLICE_LIB     ?= $(CHECK_SLICE_RESULTS)/mqa_slice.lib
CHECK_SLICE_SPEF_SLOW ?=
CHECK_SLICE_SPEF_FAST ?=
CHECK_TOP_SPEF_SLOW   ?=
CHECK_TOP_SPEF_FAST   ?=

# Kit views
CHECK_CELL_LEFS = $(CHECK_ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_SLICE_LEFS = $(CHECK_CELL_LEFS) $(CHECK_ASAP7)/lef/fakeram_256x128.lef $(CHECK_ASAP7)/lef/fakeregfile_128x64.lef
CHECK_TOP_LEFS   = $(CHECK_CELL_LEFS) $(CHECK_ASAP7)/lef/fakeram7_256x256.lef $(CHECK_SLICE_LEF)
check_cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach lib,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(CHECK_ASAP7)/lib/NLDM/asap7sc7p5t_$(lib)))
CHECK_SLICE_MACRO_LIBS = $(CHECK_ASAP7)/lib/NLDM/fakeram_256x128.lib $(CHECK_ASAP7)/lib/NLDM/fakeregfile_128x64.lib
CHECK_TOP_MACRO_LIBS   = $(CHECK_SLICE_LIB) $(CHECK_ASAP7)/lib/NLDM/fakeram7_256x256.lib
CHECK_MACRO_MODELS = --model tb/cells/ICGx1_ASAP7_75t_L.sv \
  $(foreach name,fakeram_256x128 fakeregfile_128x64 fakeram7_256x256,--model rtl/macros/$(name).v)

# The layout as a database or a DEF
check_layout = $(if $(filter %.def,$(1)),DEF_FILE=$(1) LEF_FILES="$(2)",ODB_FILE=$(1))

.PHONY: scan-flush-slice scan-flush-top four-state-reset check-slvt check-clock project-checks project-checks-bad

# Scan shift through every chain
scan-flush-slice:
	python3 scripts/scan_flush.py --top mqa_slice --netlist $(SCAN_SLICE_NETLIST) --chains 0-3 \
	  $(CHECK_MACRO_MODELS) --out $(CHECK_BUILD)/scan_slice

scan-flush-top:
	python3 scripts/scan_flush.py --top cordoba_mqa --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains 0-19 $(CHECK_MACRO_MODELS) --out $(CHECK_BUILD)/scan_top

# Control outputs after reset, from an unknown and from a random start
four-state-reset:
	python3 scripts/four_state_reset.py --out $(CHECK_BUILD)/four_state_reset

# SLVT share at each level
check_slvt_run = $(call check_layout,$(1),$(2)) timeout $(CHECK_SECONDS) $(LAYPNR) -threads $(CHECK_THREADS) \
  -exit scripts/check_slvt.tcl || { echo "SLVT CHECK FAIL (exit $$?)"; exit 1; }

check-slvt:
	@$(call check_slvt_run,$(CHECK_SLICE_DB),$(CHECK_SLICE_LEFS))
	@$(call check_slvt_run,$(CHECK_TOP_DB),$(CHECK_TOP_LEFS))

# Clock skew and insertion at each level and corner
check_clock_run = $(call check_layout,$(1),$(2)) SDC_FILE=$(3) CORNER=$(4) SPEF_FILE=$(5) RC_FILE=$(CHECK_ASAP7)/setRC.tcl \
  LIB_FILES="$(call check_cell_libs,$(6)) $(7)" timeout $(CHECK_SECONDS) $(LAYPNR) -threads $(CHECK_THREADS) \
  -exit scripts/check_clock.tcl || { echo "CLOCK CHECK FAIL (exit $$?)"; exit 1; }

check-clock:
	@$(call check_clock_run,$(CHECK_SLICE_DB),$(CHECK_SLICE_LEFS),constraints/mqa_slice.sdc,slow,$(CHECK_SLICE_SPEF_SLOW),SS,$(CHECK_SLICE_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_SLICE_DB),$(CHECK_SLICE_LEFS),constraints/mqa_slice.sdc,fast,$(CHECK_SLICE_SPEF_FAST),FF,$(CHECK_SLICE_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_TOP_DB),$(CHECK_TOP_LEFS),constraints/cordoba_mqa.sdc,slow,$(CHECK_TOP_SPEF_SLOW),SS,$(CHECK_TOP_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_TOP_DB),$(CHECK_TOP_LEFS),constraints/cordoba_mqa.sdc,fast,$(CHECK_TOP_SPEF_FAST),FF,$(CHECK_TOP_MACRO_LIBS))

# Every check here that runs on the present layouts
project-checks: scan-flush-slice four-state-reset check-slvt check-clock

# Each check here must fail on its bad input
project-checks-bad:
	mkdir -p $(CHECK_BUILD)/bad
	sed -f tests/cases/scan_flush_stuck_enable.sed $(SCAN_SLICE_NETLIST) > $(CHECK_BUILD)/bad/stuck_enable.v
	! python3 scripts/scan_flush.py --top mqa_slice --netlist $(CHECK_BUILD)/bad/stuck_enable.v --chains 0-3 \
	  $(CHECK_MACRO_MODELS) --out $(CHECK_BUILD)/bad/scan_slice > $(CHECK_BUILD)/bad/scan_flush.log
	grep "^chain [0-3]: .*: FAIL$$" $(CHECK_BUILD)/bad/scan_flush.log
	sed -f tests/cases/four_state_reset_no_skid_reset.sed rtl/mqa_entry_stage.sv > $(CHECK_BUILD)/bad/mqa_entry_stage.sv
	! python3 scripts/four_state_reset.py --replace rtl/mqa_entry_stage.sv=$(CHECK_BUILD)/bad/mqa_entry_stage.sv \
	  --out $(CHECK_BUILD)/bad/four_state_reset > $(CHECK_BUILD)/bad/four_state_reset.log
	grep "^  unknown entry0_ready" $(CHECK_BUILD)/bad/four_state_reset.log
	sed -f tests/cases/check_slvt_all_slvt.sed $(CHECK_SLICE_RESULTS)/3_place.def > $(CHECK_BUILD)/bad/all_slvt.def
	! DEF_FILE=$(CHECK_BUILD)/bad/all_slvt.def LEF_FILES="$(CHECK_SLICE_LEFS)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/check_slvt.tcl > $(CHECK_BUILD)/bad/check_slvt.log
	grep "^SLVT check: SLVT share .* is over" $(CHECK_BUILD)/bad/check_slvt.log
	sed -f tests/cases/check_clock_unclocked_gate.sed $(CHECK_SLICE_RESULTS)/3_place.def > $(CHECK_BUILD)/bad/unclocked_gate.def
	! DEF_FILE=$(CHECK_BUILD)/bad/unclocked_gate.def LEF_FILES="$(CHECK_SLICE_LEFS)" SDC_FILE=constraints/mqa_slice.sdc \
	  CORNER=fast RC_FILE=$(CHECK_ASAP7)/setRC.tcl LIB_FILES="$(call check_cell_libs,FF) $(CHECK_SLICE_MACRO_LIBS)" \
	  $(LAYPNR) -threads $(CHECK_THREADS) -exit scripts/check_clock.tcl > $(CHECK_BUILD)/bad/check_clock.log
	grep "^clock check: [0-9]* flops have no clock" $(CHECK_BUILD)/bad/check_clock.log
	@echo "project-checks-bad: every check failed on its bad input"

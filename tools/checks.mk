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

# Routed layouts and netlists under test, of one outline
CHECK_OUTLINE       ?= base
CHECK_GRADE         := $(if $(filter 1ghz,$(CHECK_OUTLINE)),_1ghz)
CHECK_SLICE_RESULTS ?= build/flow_slice/orfs/results/asap7/mqa_slice/$(CHECK_OUTLINE)$(if $(CHECK_GRADE),_eco)
CHECK_TOP_RESULTS   ?= build/flow_top/results/asap7/cordoba_mqa/$(CHECK_OUTLINE)$(if $(CHECK_GRADE),_eco)
SCAN_SLICE_NETLIST  ?= $(CHECK_SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLIST    ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_SLICE_DB      ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_TOP_DB        ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_SLICE_LEF     ?= build/flow_slice/views_$(CHECK_OUTLINE)/mqa_slice.lef
CHECK_SLICE_LIB     ?= build/flow_slice/views_$(CHECK_OUTLINE)/mqa_slice_slow.lib
CHECK_SLICE_SPEF    ?= $(CHECK_SLICE_RESULTS)/6_final.spef
CHECK_TOP_SPEF      ?= $(CHECK_TOP_RESULTS)/6_final.spef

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

.PHONY: late-eq late-eq-bad scan-flush-slice scan-flush-top four-state-reset check-slvt check-clock project-checks project-checks-bad

# Scan shift through every chain
scan-flush-slice:
	python3 scripts/scan_flush.py --top mqa_slice --netlist $(SCAN_SLICE_NETLIST) --chains 0-3 \
	  $(CHECK_MACRO_MODELS) --out $(CHECK_BUILD)/$(CHECK_OUTLINE)/scan_slice

scan-flush-top:
	python3 scripts/scan_flush.py --top cordoba_mqa --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --chains 0-19 $(CHECK_MACRO_MODELS) --out $(CHECK_BUILD)/$(CHECK_OUTLINE)/scan_top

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
	@$(call check_clock_run,$(CHECK_SLICE_DB),$(CHECK_SLICE_LEFS),constraints/mqa_slice$(CHECK_GRADE).sdc,slow,$(CHECK_SLICE_SPEF),SS,$(CHECK_SLICE_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_SLICE_DB),$(CHECK_SLICE_LEFS),constraints/mqa_slice$(CHECK_GRADE).sdc,fast,$(CHECK_SLICE_SPEF),FF,$(CHECK_SLICE_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_TOP_DB),$(CHECK_TOP_LEFS),constraints/cordoba_mqa$(CHECK_GRADE).sdc,slow,$(CHECK_TOP_SPEF),SS,$(CHECK_TOP_MACRO_LIBS))
	@$(call check_clock_run,$(CHECK_TOP_DB),$(CHECK_TOP_LEFS),constraints/cordoba_mqa$(CHECK_GRADE).sdc,fast,$(CHECK_TOP_SPEF),FF,$(CHECK_TOP_MACRO_LIBS))

# Late-change netlists against the base ones, routed, at each level
# eqcheck refuses inputs reached through a link and inputs in its own folder, so it runs in the real build folder with its inputs one level down.
LATE_EQ = $(realpath $(dir $(CHECK_BUILD)))/$(notdir $(CHECK_BUILD))/late_eq
LATE_EQ_SLICE_LIBS = $(call check_cell_libs,SS) $(CHECK_SLICE_MACRO_LIBS)
LATE_EQ_TOP_LIBS   = $(call check_cell_libs,SS) build/flow_slice/views_base/mqa_slice_slow.lib $(CHECK_ASAP7)/lib/NLDM/fakeram7_256x256.lib
late_eq_netlist = RESULTS_DIR=$(1) EQ_STAGE=6_final EQ_NETLIST=$(2) $(LAYPNR) -exit tools/eq_netlist.tcl > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }
late_eq_run = cd $(1) && timeout $(CHECK_SECONDS) eqcheck in/$(3).v in/$(4).v --top $(2) $(foreach lib,$(5),--lib $(abspath $(lib))) \
  $(foreach clock,$(6),--clock $(clock)) $(foreach name,$(7),--const $(name)=0) \
  --report report.json --log eq.log --threads $(CHECK_THREADS) --wall 1800 > run.log 2>&1; \
  status=$$?; grep -A5 "^EQUIVALENT\|^NOT-EQUIVALENT\|^NO" $(1)/run.log; \
  if [ $$status -eq 0 ]; then echo "late-eq $(2): PASS"; else echo "late-eq $(2): FAIL (exit $$status)"; exit 1; fi

late-eq:
	rm -rf $(LATE_EQ) && mkdir -p $(LATE_EQ)/slice/in $(LATE_EQ)/top/in
	$(call late_eq_netlist,build/flow_slice/orfs/results/asap7/mqa_slice/base,$(LATE_EQ)/slice/in/base.v)
	$(call late_eq_netlist,build/flow_slice/orfs/results/asap7/mqa_slice/late,$(LATE_EQ)/slice/in/late.v)
	@$(call late_eq_run,$(LATE_EQ)/slice,mqa_slice,base,late,$(LATE_EQ_SLICE_LIBS),clk,scan_en)
	$(call late_eq_netlist,build/flow_top/results/asap7/cordoba_mqa/base,$(LATE_EQ)/top/in/base.v)
	$(call late_eq_netlist,build/flow_top/results/asap7/cordoba_mqa/late,$(LATE_EQ)/top/in/late.v)
	@$(call late_eq_run,$(LATE_EQ)/top,cordoba_mqa,base,late,$(LATE_EQ_TOP_LIBS),clk hclk,scan_en scan_mode)

# Must fail: one gate of the late slice swapped
late-eq-bad:
	test -f $(LATE_EQ)/slice/in/late.v || { echo "run make late-eq first"; exit 1; }
	mkdir -p $(LATE_EQ)/bad/in
	cp $(LATE_EQ)/slice/in/base.v $(LATE_EQ)/bad/in/base.v
	sed -f tests/cases/late_eq_swapped_gate.sed $(LATE_EQ)/slice/in/late.v > $(LATE_EQ)/bad/in/late.v
	! cmp -s $(LATE_EQ)/slice/in/late.v $(LATE_EQ)/bad/in/late.v
	@! ( $(call late_eq_run,$(LATE_EQ)/bad,mqa_slice,base,late,$(LATE_EQ_SLICE_LIBS),clk,scan_en) )
	grep -q "^NOT-EQUIVALENT" $(LATE_EQ)/bad/run.log
	@echo "late-eq-bad: the swapped gate was found"

# Every check here that runs on the present layouts
project-checks: scan-flush-slice scan-flush-top four-state-reset check-slvt check-clock

# Each check here must fail on its bad input
project-checks-bad:
	mkdir -p $(CHECK_BUILD)/bad
	sed -f tests/cases/scan_flush_stuck_enable.sed $(CHECK_SLICE_RESULTS)/3_place.v > $(CHECK_BUILD)/bad/stuck_enable.v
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

# Bench runs at several seeds and from random start states
BENCH_SEEDS_BUILD   ?= $(CHECK_BUILD)/bench_seeds
BENCH_SEEDS_RTL     ?= rtl
BENCH_SEEDS         ?= 1 2 3 4 5
BENCH_SEEDS_RANDOM  ?= 4 9 28
BENCH_SEEDS_SECONDS ?= 300
BENCH_SEEDS_TESTS    = $(shell grep -o '"+test=[a-z_]*' design.json | cut -d= -f2)
BENCH_SEEDS_FILES    = tb/cells/ICGx1_ASAP7_75t_L.sv $(wildcard $(BENCH_SEEDS_RTL)/macros/*.v) \
  $(patsubst rtl/%,$(BENCH_SEEDS_RTL)/%,$(shell python3 -c "import json; print(*json.load(open('design.json'))['files'])")) \
  tb/mqa_reference_model.sv tb/cordoba_mqa_tb.sv
BENCH_SEEDS_VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cordoba_mqa_tb

# One run: its name, the test and the plusargs
bench_seeds_run = log=$(BENCH_SEEDS_BUILD)/runs/$$1.log; \
  timeout $(BENCH_SEEDS_SECONDS) $(BENCH_SEEDS_BUILD)/obj/bench +test=$$2 $${@:3} > $$log 2>&1; status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log; then echo "bench-seeds: $$1: PASS"; \
  else echo "bench-seeds: $$1: FAIL (exit $$status) $$(grep -m1 "^ERROR\|^BENCH FAIL\|%Error" $$log)"; fi

.PHONY: bench-seeds bench-seeds-bad

bench-seeds:
	rm -rf $(BENCH_SEEDS_BUILD) && mkdir -p $(BENCH_SEEDS_BUILD)/runs
	@echo "bench-seeds: building the bench on $(BENCH_SEEDS_RTL)"
	@$(BENCH_SEEDS_VERILATE) --Mdir $(BENCH_SEEDS_BUILD)/obj -o bench -j $(CHECK_THREADS) $(BENCH_SEEDS_FILES) \
	  > $(BENCH_SEEDS_BUILD)/build.log 2>&1 || { tail -20 $(BENCH_SEEDS_BUILD)/build.log; echo "bench-seeds: FAIL (no bench)"; exit 1; }
	@for test in $(BENCH_SEEDS_TESTS); do \
	  for seed in $(BENCH_SEEDS); do echo "$$test.seed$$seed $$test +seed=$$seed"; done; \
	  for seed in $(BENCH_SEEDS_RANDOM); do \
	    echo "$$test.random$$seed $$test +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed"; done; \
	done > $(BENCH_SEEDS_BUILD)/runs.txt
	@xargs -P $(CHECK_THREADS) -L 1 bash -c '$(bench_seeds_run)' run < $(BENCH_SEEDS_BUILD)/runs.txt \
	  | tee $(BENCH_SEEDS_BUILD)/results.txt
	@total=$$(wc -l < $(BENCH_SEEDS_BUILD)/runs.txt); passed=$$(grep -c ": PASS$$" $(BENCH_SEEDS_BUILD)/results.txt); \
	  echo "bench-seeds: $$passed of $$total runs passed"; \
	  [ $$total -gt 0 ] && [ $$passed -eq $$total ] || { grep ": FAIL" $(BENCH_SEEDS_BUILD)/results.txt | sort; exit 1; }

# Must fail: every direct bank write also kept in the write buffer
bench-seeds-bad:
	rm -rf $(CHECK_BUILD)/bad/bench_seeds_rtl && mkdir -p $(CHECK_BUILD)/bad && cp -r rtl $(CHECK_BUILD)/bad/bench_seeds_rtl
	sed -i -f tests/cases/bench_seeds_write_buffer.sed $(CHECK_BUILD)/bad/bench_seeds_rtl/mqa_write_buffer.sv
	! cmp -s rtl/mqa_write_buffer.sv $(CHECK_BUILD)/bad/bench_seeds_rtl/mqa_write_buffer.sv
	! $(MAKE) -f tools/checks.mk bench-seeds BENCH_SEEDS_RTL=$(CHECK_BUILD)/bad/bench_seeds_rtl BENCH_SEEDS="1" BENCH_SEEDS_RANDOM="4" \
	  BENCH_SEEDS_BUILD=$(CHECK_BUILD)/bad/bench_seeds > $(CHECK_BUILD)/bad/bench_seeds.log 2>&1
	grep "^bench-seeds: coalesce.seed1: FAIL" $(CHECK_BUILD)/bad/bench_seeds.log

# Cordoba-MQA build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.DEFAULT_GOAL := help
SLICE_SAVED_GOAL := help

include eco/sources.mk
include tools/slice.mk
include tools/top.mk
include tools/eco.mk
include tools/checks.mk
include tools/grade.mk
include tools/eco1.mk
include tools/spare.mk

SIGNOFF_OUT := build/signoff_runs

.PHONY: help ci lock-bench early floorplan-check model signoff signoff-released signoff-eco1 views ir-total eco1-ir-total eco1-floorplan-check eco1-image checks-bad
.PHONY: spare-views spare-ir-total spare-floorplan-check spare-reach spare-reach-bad spare-images spare-table

help:
	@echo "make ci          the checks of every landing (README, Testing)"
	@echo "make model       the Murphi models of the messages and the slot-store pipeline"
	@echo "make signoff     release 1.4: both levels of the three builds from a clean checkout, the sign-off runs and own checks"
	@echo "make views       the hand-off views of both levels in both outlines and the 1 GHz grade, once routed"
	@echo "Releases 1.0 to 1.3 are rebuilt at commit 920a76e (make signoff, signoff-released, signoff-eco1 there)."

# Checks of every landing
ci:
	bash scripts/ci_steps.sh

# Every level rebuilt, then the sign-off command and the own checks
signoff:
	bash scripts/signoff_steps.sh

# Sign-off runs and own checks of the released builds, on the layouts that make signoff rebuilt
signoff-released:
	bash scripts/signoff_released.sh

# Sign-off runs and own checks of the builds with engineering change 1, on the layouts that make signoff rebuilt
signoff-eco1:
	bash scripts/signoff_eco1.sh

# Hand-off views of both levels in both outlines and the 1 GHz grade
views:
	$(MAKE) slice-views SLICE_OUTLINE=base
	$(MAKE) slice-views SLICE_OUTLINE=late
	$(MAKE) slice-views SLICE_OUTLINE=1ghz
	$(MAKE) top-views TOP_OUTLINE=base
	$(MAKE) top-views TOP_OUTLINE=late
	$(MAKE) top-views TOP_OUTLINE=1ghz
	$(MAKE) pin-table

# Hand-off views of the three changed builds, once changed
.PHONY: eco1-views
eco1-views:
	for outline in base late 1ghz; do $(MAKE) slice-eco1-views SLICE_OUTLINE=$$outline || exit 1; done
	for outline in base late 1ghz; do $(MAKE) top-eco1-views TOP_OUTLINE=$$outline || exit 1; done
	$(MAKE) eco1-pin-table

# Sign-off groups that need only the sources
lock-bench:
	signoff run signoff/mqa_slice.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mqa_slice.bench
	signoff run signoff/cordoba_mqa.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/cordoba_mqa.bench

# Constraints and taps of every level before routing
early:
	signoff run signoff/mqa_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/mqa_slice.early
	signoff run signoff/cordoba_mqa.toml --early $(TOP_PLACED) --out $(SIGNOFF_OUT)/cordoba_mqa.early

# Floorplan and scan targets of the placed levels
floorplan-check:
	openroad -python scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.def $(SLICE_CONFIG)
	openroad -python scripts/check_floorplan.py $(TOP_PLACED) $(TOP_CONFIG) SLICE_LEF=$(abspath $(SLICE_LEF))

# Protocol models, outside CI
model:
	bash model/run.sh

# Sums of the levels' own figures, in both outlines and the 1 GHz grade
ir-total:
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_base/report.json --top build/signoff/cordoba_mqa_base/report.json \
	  --top-grid build/signoff/cordoba_mqa_base/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_late/report.json --top build/signoff/cordoba_mqa_late/report.json \
	  --top-grid build/signoff/cordoba_mqa_late/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_1ghz/report.json --top build/signoff/cordoba_mqa_1ghz/report.json \
	  --top-grid build/signoff/cordoba_mqa_1ghz/ir

# Sums of the levels' own figures in the changed builds
eco1-ir-total:
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_eco1_base/report.json \
	  --top build/signoff/cordoba_mqa_eco1_base/report.json --top-grid build/signoff/cordoba_mqa_eco1_base/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_eco1_late/report.json \
	  --top build/signoff/cordoba_mqa_eco1_late/report.json --top-grid build/signoff/cordoba_mqa_eco1_late/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_1ghz_eco1/report.json \
	  --top build/signoff/cordoba_mqa_1ghz_eco1/report.json --top-grid build/signoff/cordoba_mqa_1ghz_eco1/ir

# Picture of a changed slice with the cells that the change added
eco1-image:
	$(PYTHON_EXE) scripts/eco1_image.py $(SLICE_RESULTS)_eco1/6_final.gds $(SLICE_RESULTS)_eco1_change/eco1_report.txt \
	  build/flow_slice/slice_eco1_$(SLICE_OUTLINE).png

# Floorplan targets of a changed slice
eco1-floorplan-check:
	openroad -python scripts/check_floorplan.py $(SLICE_RESULTS)_eco1/6_final.def $(SLICE_CONFIG)

# Spare cells of release 1.3
# Hand-off views of the three spare builds
spare-views:
	for outline in base late 1ghz; do $(MAKE) slice-spare-views SLICE_OUTLINE=$$outline || exit 1; done
	for outline in base late 1ghz; do $(MAKE) top-spare-views TOP_OUTLINE=$$outline || exit 1; done
	$(MAKE) spare-pin-table

# Sums of the levels' own figures in the spare builds
spare-ir-total:
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_spare_base/report.json \
	  --top build/signoff/cordoba_mqa_spare_base/report.json --top-grid build/signoff/cordoba_mqa_spare_base/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_spare_late/report.json \
	  --top build/signoff/cordoba_mqa_spare_late/report.json --top-grid build/signoff/cordoba_mqa_spare_late/ir
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_1ghz_spare/report.json \
	  --top build/signoff/cordoba_mqa_1ghz_spare/report.json --top-grid build/signoff/cordoba_mqa_1ghz_spare/ir

# Floorplan targets of a spare slice
spare-floorplan-check:
	openroad -python scripts/check_floorplan.py $(SLICE_RESULTS)_spare/6_final.def $(SLICE_CONFIG)

# Island reach, mix and ties of both levels of one build
SPARE_REACH_SLICE_LEFS = $(foreach lef,$(SPARE_SLICE_LEFS),--lef $(lef))
SPARE_REACH_TOP_LEFS = $(foreach lef,$(filter-out %/mqa_slice.lef,$(TOP_SPARE_LEFS)) \
  $(SLICE_BUILD)/views_$(SLICE_OUTLINE)_spare/mqa_slice.lef,--lef $(lef))
spare-reach:
	openroad -python scripts/check_spare_reach.py $(SLICE_RESULTS)_spare/6_final.def $(SPARE_REACH_SLICE_LEFS)
	openroad -python scripts/check_spare_reach.py $(TOP_BUILD)/results/asap7/cordoba_mqa/$(SLICE_OUTLINE)_spare/6_final.def \
	  $(SPARE_REACH_TOP_LEFS)

# The reach check on the base slice with one light island and, apart, one control island taken out
spare-reach-bad:
	mkdir -p build/spare
	openroad -python scripts/drop_spare_island.py $(SLICE_RESULTS_BASE)/base_spare/6_final.def build/spare/drop_r0c1.def \
	  --island r0c1 $(SPARE_REACH_SLICE_LEFS)
	! openroad -python scripts/check_spare_reach.py build/spare/drop_r0c1.def $(SPARE_REACH_SLICE_LEFS) > build/spare/drop_r0c1.log 2>&1
	grep "^island reach: FAIL reach: .* cells out of reach" build/spare/drop_r0c1.log
	openroad -python scripts/drop_spare_island.py $(SLICE_RESULTS_BASE)/base_spare/6_final.def build/spare/drop_notice.def \
	  --island notice $(SPARE_REACH_SLICE_LEFS)
	! openroad -python scripts/check_spare_reach.py build/spare/drop_notice.def $(SPARE_REACH_SLICE_LEFS) > build/spare/drop_notice.log 2>&1
	grep "^island reach: FAIL control notice: island missing" build/spare/drop_notice.log

# Island tables of the integration notes, from the spare stage's reports
spare-table:
	python3 scripts/spare_table.py > doc/spare_islands.inc

# Pictures of both levels of each build with the islands marked
spare-images:
	mkdir -p build/spare
	for outline in base late 1ghz; do \
	  $(PYTHON_EXE) scripts/spare_image.py $(SLICE_RESULTS_BASE)/$${outline}_spare/6_final.gds \
	    $(SLICE_RESULTS_BASE)/$${outline}_spare/spare_report.txt build/spare/slice_$${outline}.png || exit 1; \
	  $(PYTHON_EXE) scripts/spare_image.py $(TOP_BUILD)/results/asap7/cordoba_mqa/$${outline}_spare/6_final.gds \
	    $(TOP_BUILD)/results/asap7/cordoba_mqa/$${outline}_spare/spare_report.txt build/spare/top_$${outline}.png || exit 1; \
	done

# Own checks on their bad inputs
checks-bad: project-checks-bad top-check-bad top-views-bad liberty-flat-bad pin-table-bad flat-budgets-bad late-eq-bad bench-seeds-bad grade-paths-bad
	! python3 scripts/ir_total.py --slice tests/cases/ir_total_over_slice.json --top tests/cases/ir_total_over_top.json
	! python3 scripts/ir_total.py --slice tests/cases/ir_grid_over/slice.json --top tests/cases/ir_grid_over/report.json \
	  --top-grid tests/cases/ir_grid_over > build/ir_grid_over.log
	grep "^IR total: VDD of the top's own grid is over its share" build/ir_grid_over.log

# Release 1.4: both levels laid out anew from the released RTL with engineering changes 1 and 2
.PHONY: eco2-four-state-reset eco2-bench-seeds eco2-checks eco2-floorplan-check eco2-ir-total

# Control outputs after reset, on the patched RTL
eco2-four-state-reset: eco2-sources
	python3 scripts/four_state_reset.py --design designs/cordoba_mqa_eco2.json --out $(CHECK_BUILD)/four_state_reset

# The bench of the change at several seeds and from random start states: the released runs and those of both changes
ECO2_BENCH_TESTS = $(shell grep -o '"+test=[a-z_]*' designs/cordoba_mqa_eco2.json signoff/cordoba_mqa_eco2.toml | cut -d= -f2)
ECO2_BENCH_FILES = tb/cells/ICGx1_ASAP7_75t_L.sv $(wildcard rtl/macros/*.v) $(shell jq -r '.files[]' designs/cordoba_mqa_eco2.json) \
  $(ECO2_SRC)/tb/mqa_reference_model.sv $(ECO2_SRC)/tb/cordoba_mqa_tb.sv

eco2-bench-seeds: eco2-sources
	$(MAKE) --no-print-directory bench-seeds BENCH_SEEDS_TESTS="$(ECO2_BENCH_TESTS)" BENCH_SEEDS_FILES="$(ECO2_BENCH_FILES)"

# Scan shift through every chain, SLVT share and clock spread of one build
eco2-checks:
	$(MAKE) --no-print-directory scan-flush-slice scan-flush-top check-slvt check-clock CHECK_OUTLINE=$(CHECK_OUTLINE)

# Floorplan targets of a routed slice, after the grade's post-route ECO
eco2-floorplan-check:
	openroad -python scripts/check_floorplan.py $(SLICE_VIEW_RESULTS)/6_final.def $(SLICE_CONFIG)

# Sums of the levels' own figures
eco2-ir-total:
	for outline in base late; do \
	  python3 scripts/ir_total.py --slice build/signoff/mqa_slice_eco2_$$outline/report.json \
	    --top build/signoff/cordoba_mqa_eco2_$$outline/report.json --top-grid build/signoff/cordoba_mqa_eco2_$$outline/ir || exit 1; \
	done
	python3 scripts/ir_total.py --slice build/signoff/mqa_slice_1ghz_eco2/report.json \
	  --top build/signoff/cordoba_mqa_1ghz_eco2/report.json --top-grid build/signoff/cordoba_mqa_1ghz_eco2/ir

# The change's bench runs on the RTL of release 1.3, where every one of them must fail
ECO2_BEFORE_SRC := build/eco2_before/src
ECO2_BEFORE_LOG := $(CHECK_BUILD)/bench_before.log
.PHONY: eco2-bench-before
eco2-bench-before:
	$(call patched_sources,$(ECO2_BEFORE_SRC),$(ECO1_PATCHES) eco/change2_bench.patch)
	mkdir -p $(CHECK_BUILD)
	! $(MAKE) --no-print-directory bench-seeds BENCH_SEEDS_BUILD=$(CHECK_BUILD)/bench_before BENCH_SEEDS_TESTS="stale_dispatch stale_order" \
	  BENCH_SEEDS="1 2" BENCH_SEEDS_RANDOM="4" BENCH_SEEDS_FILES="$(subst $(ECO2_SRC)/,$(ECO2_BEFORE_SRC)/,$(ECO2_BENCH_FILES))" \
	  > $(ECO2_BEFORE_LOG) 2>&1
	grep "^bench-seeds: stale_" $(ECO2_BEFORE_LOG)
	grep "^bench-seeds: 0 of 6 runs passed" $(ECO2_BEFORE_LOG)
	test $$(grep -c "^bench-seeds: stale_dispatch.*expected 40 of class 0" $(CHECK_BUILD)/bench_before/results.txt) -eq 3
	test $$(grep -c "^bench-seeds: stale_order.*expected ten of class 0 and then ten of class 1" $(CHECK_BUILD)/bench_before/results.txt) -eq 3
	@echo "eco2-bench-before: both cases fail on release 1.3 at every seed"

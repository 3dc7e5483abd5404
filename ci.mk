CI_DIR := build/ci
SIGNOFF := signoff

# cores of the parts that run side by side, as fifteenths of CI_CORES
# a function run spends most of its time in one compiler process on the testbench, so its share is small and
# the shares add up to more than fifteen; the ECO's mutant draw builds the largest testbench and runs longest
CI_CORES ?= $(shell nproc)
ci_share = $(shell expr $(CI_CORES) \* $(1) / 15 \| 1)
MUTANT_CORES := $(call ci_share,3)
ECO_MUTANT_CORES := $(call ci_share,5)
TOP_FUNCTION_CORES := $(call ci_share,2)
SLICE_FUNCTION_CORES := $(call ci_share,2)
GRADE_FUNCTION_CORES := $(call ci_share,1)
ECO_FUNCTION_CORES := $(call ci_share,1)
EARLY_CORES := $(call ci_share,4)
LAYOUT_CORES := $(call ci_share,2)

# reference model and vectors
ci-model:
	python3 -m unittest discover -s model -t .
	python3 tests/cases/generate.py --check
	$(MAKE) --no-print-directory test-own-checks test-handoff

# function sign-off of both levels: lock, design description, testbench and coverage on the RTL
# the slices are tested where they stand, by the top's bench, so the mutant draw runs once, at the top
ci-function-slice:
	$(SIGNOFF) run signoff/spmv_slice.toml --only lock,design,bench,coverage -j $(SLICE_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_slice.function
ci-function-top:
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench,coverage -j $(TOP_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_engine.function
ci-mutants:
	$(SIGNOFF) run signoff/spmv_engine.toml --only mutants -j $(MUTANT_CORES) --out $(CI_DIR)/spmv_engine.mutants

# layout part, one step at a time on its own cores after the model: the slice through global placement
# with the flow's checks, its equivalence with the RTL, the floorplan and scan targets, and the top's synthesis
ci-layout: ci-model
	$(MAKE) --no-print-directory -j1 THREADS=$(LAYOUT_CORES) EQUIV_THREADS=$(LAYOUT_CORES) \
		ci-flow ci-equiv ci-floorplan $(TOP_DIR)/1_synth.v

ci-equiv: equiv-slice
ci-floorplan: check-floorplan-slice
	python3 tests/checks/floorplan_faults.py --def $(PLACED_SLICE_DEF) --settings flow/slice/settings.tcl \
		--work $(CI_DIR)/floorplan_faults -- $(FLOORPLAN_CHECK) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--limits signoff/spmv_slice.limits.toml --macro 'u_val0.*=MY' --macro 'u_val1.*=R0' \
		--macro 'u_xbuf0.*=MY' --macro 'u_xbuf1.*=MY' --macro 'u_desc.*=R0' --macro-count 5 --flush south \
		--channel-limit $(CHANNEL_LIMIT) --channel-rule empty --pins 'north:*'

# early sign-off: the slice on the layout that CI placed, the top on its synthesized netlist
# each waits for the function run of its level and takes over its cores
ci-early-slice: ci-layout | ci-function-slice
	$(SIGNOFF) run signoff/spmv_slice.toml --early $(SLICE_DIR)/6_stitch.def -j $(EARLY_CORES) \
		--out $(CI_DIR)/spmv_slice.early
ci-early-top: ci-layout | ci-function-top
	$(SIGNOFF) run signoff/spmv_engine.toml --early $(TOP_DIR)/1_synth.v -j $(EARLY_CORES) \
		--out $(CI_DIR)/spmv_engine.early

# the faster grade: its design description and testbench at 1.0 ns from the start, and both levels' early runs
# on the same netlists, once the 0.9 GHz early runs have freed their cores
ci-function-top-1ghz:
	$(SIGNOFF) run signoff/spmv_engine_1ghz.toml --only lock,design,bench -j $(GRADE_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_engine_1ghz.function
ci-grade-slice: ci-layout | ci-early-slice
	$(SIGNOFF) run signoff/spmv_slice_1ghz.toml --early $(SLICE_DIR)/6_stitch.def -j $(EARLY_CORES) \
		--out $(CI_DIR)/spmv_slice_1ghz.early
ci-grade-top: ci-layout | ci-early-top
	$(SIGNOFF) run signoff/spmv_engine_1ghz.toml --early $(TOP_DIR)/1_synth.v -j $(EARLY_CORES) \
		--out $(CI_DIR)/spmv_engine_1ghz.early

# the ECO's configurations on the patched copy, from the start: lock, design description and testbench at each
# grade, and the mutant draw
ci-function-eco: eco-source
	$(SIGNOFF) run signoff/spmv_engine_eco.toml --only lock,design,bench -j $(ECO_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_engine_eco.function
ci-function-eco-1ghz: eco-source
	$(SIGNOFF) run signoff/spmv_engine_eco_1ghz.toml --only lock,design,bench -j $(ECO_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_engine_eco_1ghz.function
ci-mutants-eco: eco-source
	$(SIGNOFF) run signoff/spmv_engine_eco.toml --only mutants -j $(ECO_MUTANT_CORES) --out $(CI_DIR)/spmv_engine_eco.mutants

ci: ci-model ci-mutants ci-function-top ci-function-slice ci-function-top-1ghz ci-layout ci-early-slice ci-early-top \
	ci-grade-slice ci-grade-top ci-function-eco ci-function-eco-1ghz ci-mutants-eco

.PHONY: ci ci-model ci-function-slice ci-function-top ci-mutants ci-layout ci-equiv ci-floorplan \
	ci-early-slice ci-early-top ci-grade-slice ci-grade-top ci-function-top-1ghz ci-function-eco ci-function-eco-1ghz \
	ci-mutants-eco

# sign-off of every level and grade from a clean checkout: the slice to GDS and its whole runs, the top to GDS
# and its whole runs (each of which needs the slice's run of its grade), then the project's own checks; runs
# outside CI. One layout per level is judged at both grades, and each whole run records its figures in
# runs/signoff.csv; with make -j2 the runs go two at a time where their memory shares fit
SIGNOFF_CORES ?= 10
SLICE_CONFIGS := spmv_slice spmv_slice_1ghz
TOP_CONFIGS := spmv_engine spmv_engine_1ghz spmv_engine_eco spmv_engine_eco_1ghz
$(SLICE_CONFIGS:%=signoff-%): route-slice slice-views
signoff-spmv_engine: signoff-spmv_slice route-top
signoff-spmv_engine_1ghz: signoff-spmv_slice_1ghz route-top
signoff-spmv_engine_eco: signoff-spmv_slice functional-eco eco-source
signoff-spmv_engine_eco_1ghz: signoff-spmv_slice_1ghz functional-eco eco-source
$(SLICE_CONFIGS:%=signoff-%) $(TOP_CONFIGS:%=signoff-%):
	$(call memory_slot,$(call memory_share,$(@:signoff-%=%),RUN,$(SIGNOFF_CORES)),$@) \
		$(SIGNOFF) run signoff/$(@:signoff-%=%).toml -j $(SIGNOFF_CORES) --record
signoff-slice: $(SLICE_CONFIGS:%=signoff-%)
signoff-top: $(TOP_CONFIGS:%=signoff-%)
signoff: signoff-top
	$(MAKE) own-checks
	$(MAKE) own-checks-eco

# release bars on both levels and grades, after make signoff and make handoff; nothing may be open
# each top's run reads its slice's verdict from make signoff, so the runs may go side by side
RELEASE_DIR := build/release
RELEASE_CORES ?= $(SIGNOFF_CORES)
$(SLICE_CONFIGS:%=release-%) $(TOP_CONFIGS:%=release-%):
	$(call memory_slot,$(call memory_share,$(@:release-%=%),RUN,$(RELEASE_CORES)),$@) \
		$(SIGNOFF) run signoff/$(@:release-%=%).toml -j $(RELEASE_CORES) --release --out $(RELEASE_DIR)/$(@:release-%=%)
release-slice: $(SLICE_CONFIGS:%=release-%)
release-top: $(TOP_CONFIGS:%=release-%)
release: release-slice release-top

.PHONY: signoff signoff-slice signoff-top release release-slice release-top \
	$(SLICE_CONFIGS:%=signoff-%) $(TOP_CONFIGS:%=signoff-%) $(SLICE_CONFIGS:%=release-%) $(TOP_CONFIGS:%=release-%)

# four more DRC draws of one configuration on the GDS that it judges, each in its own folder, then the windows
# that they and the whole run have checked: make -j2 drc-seeds-spmv_engine
DRC_SEEDS := 1 2 3 4
DRC_SEED_DIR := build/drc-seed
DRC_CORES ?= 5
drc-seeds-%:
	$(MAKE) --no-print-directory $(DRC_SEEDS:%=drc-seed-$*-%)
	$(PYTHON_EXE) checks/drc_windows.py $(wildcard build/signoff/$*) $(DRC_SEEDS:%=$(DRC_SEED_DIR)/$*-%)
drc-seed-%:
	$(call memory_slot,$(call memory_share,$(firstword $(subst -, ,$*)),DRC,$(DRC_CORES)),$@) \
		$(SIGNOFF) run signoff/$(firstword $(subst -, ,$*)).toml --only drc --seed $(lastword $(subst -, ,$*)) \
		-j $(DRC_CORES) --out $(DRC_SEED_DIR)/$*

CI_DIR := build/ci
SIGNOFF := signoff

# cores of the parts that run side by side, as fifteenths of CI_CORES
# a testbench build takes four cores, and the mutant draw runs longest, so it has the largest share
CI_CORES ?= $(shell nproc)
ci_share = $(shell expr $(CI_CORES) \* $(1) / 15 \| 1)
MUTANT_CORES := $(call ci_share,5)
TOP_FUNCTION_CORES := $(call ci_share,4)
SLICE_FUNCTION_CORES := $(call ci_share,4)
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
	$(SIGNOFF) run signoff/spmv_slice.toml --early $(SLICE_DIR)/6_stitch.def -j $(SLICE_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_slice.early
ci-early-top: ci-layout | ci-function-top
	$(SIGNOFF) run signoff/spmv_engine.toml --early $(TOP_DIR)/1_synth.v -j $(TOP_FUNCTION_CORES) \
		--out $(CI_DIR)/spmv_engine.early

ci: ci-model ci-mutants ci-function-top ci-function-slice ci-layout ci-early-slice ci-early-top

.PHONY: ci ci-model ci-function-slice ci-function-top ci-mutants ci-layout ci-equiv ci-floorplan \
	ci-early-slice ci-early-top

# sign-off of every level from a clean checkout: the slice to GDS and its whole run, the top to GDS and
# its whole run (which needs the slice's), then the project's own checks; runs outside CI
# each whole run records its figures in runs/signoff.csv, and the top's flow runs beside the slice's run
SIGNOFF_CORES ?= 10
signoff-slice: route-slice slice-views
	$(SIGNOFF) run signoff/spmv_slice.toml -j $(SIGNOFF_CORES) --record
signoff-top: signoff-slice route-top
	$(SIGNOFF) run signoff/spmv_engine.toml -j $(SIGNOFF_CORES) --record
signoff: signoff-top
	$(MAKE) own-checks

# release bars on both levels, after make signoff and make handoff; nothing may be open
# the top's run reads the slice's verdict from make signoff, so with make -j2 the two levels run side by side
RELEASE_DIR := build/release
RELEASE_CORES ?= $(SIGNOFF_CORES)
release-slice:
	$(SIGNOFF) run signoff/spmv_slice.toml -j $(RELEASE_CORES) --release --out $(RELEASE_DIR)/spmv_slice
release-top:
	$(SIGNOFF) run signoff/spmv_engine.toml -j $(RELEASE_CORES) --release --out $(RELEASE_DIR)/spmv_engine
release: release-slice release-top

.PHONY: signoff signoff-slice signoff-top release release-slice release-top

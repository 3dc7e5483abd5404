CI_DIR := build/ci
SIGNOFF := signoff

# function sign-off of both levels: lock, design description and the testbench on the RTL
ci-function:
	$(SIGNOFF) run signoff/spmv_slice.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/spmv_slice.function
	$(SIGNOFF) run signoff/spmv_engine.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/spmv_engine.function
CI_FUNCTION_CHECKS ?= lock,design,bench

# early sign-off: the slice on the layout that CI placed, the top on its synthesized netlist
ci-early: ci-flow $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/spmv_slice.toml --early $(SLICE_DIR)/6_stitch.def --out $(CI_DIR)/spmv_slice.early
	$(SIGNOFF) run signoff/spmv_engine.toml --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/spmv_engine.early

# reference model and vectors
ci-model:
	python3 -m unittest discover -s model -t .
	python3 tests/cases/generate.py --check

# equivalence of the stitched slice netlist with the RTL, and the floorplan and scan targets
ci-equiv: equiv-slice
ci-floorplan: check-floorplan-slice

ci: ci-model ci-function ci-flow ci-equiv ci-early ci-floorplan

.PHONY: ci ci-function ci-early ci-model ci-equiv ci-floorplan

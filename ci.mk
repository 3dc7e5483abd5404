CI_DIR := build/ci
SIGNOFF := signoff

# function sign-off of both levels: lock, design description and the testbench on the RTL
# the slices are tested where they stand, by the top's bench, so the mutant draw runs once, at the top
ci-function:
	$(SIGNOFF) run signoff/spmv_slice.toml --only lock,design,bench --out $(CI_DIR)/spmv_slice.function
	$(SIGNOFF) run signoff/spmv_engine.toml --only lock,design,bench,mutants --out $(CI_DIR)/spmv_engine.function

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
	python3 tests/checks/floorplan_faults.py --def $(PLACED_SLICE_DEF) --settings flow/slice/settings.tcl \
		--work $(CI_DIR)/floorplan_faults -- $(FLOORPLAN_CHECK) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--limits signoff/spmv_slice.limits.toml --macro 'u_val0.*=MY' --macro 'u_val1.*=R0' \
		--macro 'u_xbuf0.*=MY' --macro 'u_xbuf1.*=MY' --macro 'u_desc.*=R0' --macro-count 5 --flush south \
		--channel-limit $(CHANNEL_LIMIT) --channel-rule empty --pins 'north:*'

ci: ci-model ci-function ci-flow ci-equiv ci-early ci-floorplan

.PHONY: ci ci-function ci-early ci-model ci-equiv ci-floorplan

# sign-off of every level from a clean checkout: the slice to GDS and its whole run, the top to GDS and
# its whole run (which needs the slice's), then the project's own checks; runs outside CI
signoff-slice: route-slice slice-views
	$(SIGNOFF) run signoff/spmv_slice.toml
signoff-top: signoff-slice route-top
	$(SIGNOFF) run signoff/spmv_engine.toml
signoff: signoff-top
	$(MAKE) own-checks

.PHONY: signoff signoff-slice signoff-top

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SLICE_RUN ?= build/signoff/spmv_slice
HANDOFF_TOP_RUN ?= build/signoff/spmv_engine
HANDOFF_LEFS = $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(SLICE_DIR)/views/spmv_slice.lef
HANDOFF_BIST_FIGURE ?= --report $(HANDOFF_TOP_RUN)/report.json

# one level: name, flow folder, sign-off run
# the run must have judged exactly the routed DEF of the flow folder, so that nothing handed off comes
# from another build; its netlist and parasitics are the ones the sign-off checks read
define handoff_level
	@test -f $(3)/report.json || { echo "handoff: no sign-off run of $(1) in $(3)"; exit 1; }
	@cmp -s $(3)/layout/final.def $(2)/final.def || \
		{ echo "handoff: $(3) did not judge the routed database $(2)/final.def"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(3)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(3)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp constraints/$(1).*.sdc $(HANDOFF_DIR)/$(1)/constraints/
	python3 handoff/run_summary.py --level $(1) --report $(3)/report.json --database $(2)/final.def \
		>> $(HANDOFF_DIR)/runs.txt
endef

handoff: route-slice slice-views route-top
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@mkdir -p $(HANDOFF_DIR) && rm -f $(HANDOFF_DIR)/runs.txt
	$(call handoff_level,spmv_slice,$(SLICE_DIR),$(HANDOFF_SLICE_RUN))
	cp $(SLICE_DIR)/views/spmv_slice.lef $(HANDOFF_DIR)/spmv_slice/
	for corner in $(HANDOFF_CORNERS); do \
		cp $(SLICE_DIR)/views/spmv_slice_$$corner.lib $(HANDOFF_DIR)/spmv_slice/ || exit 1; \
	done
	$(call handoff_level,spmv_engine,$(TOP_DIR),$(HANDOFF_TOP_RUN))
	python3 handoff/scan_map.py --lef $(HANDOFF_LEFS) \
		--slice-def $(HANDOFF_SLICE_RUN)/layout/final.def --slice-map $(HANDOFF_DIR)/spmv_slice/spmv_slice_scan_map.csv \
		--engine-def $(HANDOFF_TOP_RUN)/layout/final.def --engine-map $(HANDOFF_DIR)/spmv_engine/spmv_engine_scan_map.csv \
		> $(HANDOFF_DIR)/scan_maps.txt || { cat $(HANDOFF_DIR)/scan_maps.txt; exit 1; }
	python3 handoff/bist_map.py --lef $(HANDOFF_LEFS) --slice-netlist $(HANDOFF_DIR)/spmv_slice/spmv_slice.v \
		--engine-netlist $(HANDOFF_DIR)/spmv_engine/spmv_engine.v $(HANDOFF_BIST_FIGURE) \
		--output $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_map.csv > $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt \
		|| { cat $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt; exit 1; }
	@cat $(HANDOFF_DIR)/runs.txt $(HANDOFF_DIR)/scan_maps.txt $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt

# the map scripts on planted faults: a missing collar, crossed fail pins, broken and mixed chains;
# then the BIST map on the handed-off netlists, as built and with one collar taken out
test-handoff:
	python3 -m unittest discover -s tests/checks -p 'test_handoff.py' -v

test-handoff-builds:
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		python3 -m unittest discover -s tests/checks -p 'test_handoff_builds.py' -v

.PHONY: handoff handoff-views test-handoff test-handoff-builds

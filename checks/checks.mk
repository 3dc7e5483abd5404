CHECKS_DIR := build/checks
FLOORPLAN_CHECK := python3 checks/floorplan_targets.py
PLACED_SLICE_DEF ?= build/flow/spmv_slice/7_detail_place.def
PLACED_TOP_DEF ?= build/flow/spmv_engine/7_detail_place.def
SLICE_VIEW_LEF ?= build/flow/spmv_slice/views/spmv_slice.lef

# plain channels between macros, from the specification's floorplan
CHANNEL_LIMIT := 12

check-floorplan-slice: $(PLACED_SLICE_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(FLOORPLAN_CHECK) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
		--settings flow/slice/settings.tcl --limits signoff/spmv_slice.limits.toml \
		--macro 'u_val0.*=MY' --macro 'u_val1.*=R0' --macro 'u_xbuf0.*=MY' --macro 'u_xbuf1.*=MY' \
		--macro 'u_desc.*=R0' --macro-count 5 --flush south \
		--channel-limit $(CHANNEL_LIMIT) --channel-rule empty \
		--pins 'north:*' \
		> $(CHECKS_DIR)/floorplan_slice.txt || { cat $(CHECKS_DIR)/floorplan_slice.txt; exit 1; }
	@cat $(CHECKS_DIR)/floorplan_slice.txt

# the top's channels carry repeaters and the clock tree, so every channel counts, not only empty ones
check-floorplan-top: $(PLACED_TOP_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(FLOORPLAN_CHECK) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_VIEW_LEF) \
		--settings flow/top/settings.tcl --limits signoff/spmv_engine.limits.toml \
		--macro 'u_slice*=R0' --macro-count 8 --macro-grid 4x2 \
		--channel-limit $(CHANNEL_LIMIT) --channel-rule all \
		--pins 'southwest:clk' --pins 'west:scan_*,test_mode' --pins 'north:*' \
		> $(CHECKS_DIR)/floorplan_top.txt || { cat $(CHECKS_DIR)/floorplan_top.txt; exit 1; }
	@cat $(CHECKS_DIR)/floorplan_top.txt

.PHONY: check-floorplan-slice check-floorplan-top

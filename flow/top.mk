TOP_DIR := $(FLOW_DIR)/spmv_engine
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports

# top sources: every package and module but the slice's own, which stands in as a hardened block
TOP_RTL ?= $(wildcard rtl/*_pkg.sv) \
	$(filter-out %_pkg.sv rtl/spmv_slice.sv rtl/spmv_slice_%.sv,$(wildcard rtl/*.sv))
TOP_SDC ?= constraints/spmv_engine.func.sdc
TOP_SDC_ALL ?= constraints/spmv_grade.sdc $(wildcard constraints/spmv_engine.*.sdc)

# slice views from the slice flow, where the abstract's recipe writes the timing views too
SLICE_LEF ?= $(SLICE_DIR)/views/spmv_slice.lef
SLICE_LIB ?= $(SLICE_DIR)/views/spmv_slice_SS.lib
$(SLICE_LIB): $(SLICE_LEF) ;

TOP_TCL := flow/common/libraries.tcl flow/common/lefs.tcl flow/common/layout_setup.tcl flow/top/settings.tcl
TOP_ENV := FLOW_RESULTS=$(TOP_DIR) FLOW_REPORTS=$(TOP_REPORTS) FLOW_SETTINGS=flow/top/settings.tcl \
	FLOW_SDC=$(TOP_SDC) FLOW_SDC_PREFIX=constraints/spmv_engine MACRO_LEFS="$(MACRO_LEFS) $(SLICE_LEF)" MACRO_LIBS="$(MACRO_LIBS) $(SLICE_LIB)"

$(TOP_DIR)/sources.f: FORCE
	@mkdir -p $(@D)
	@echo $(TOP_RTL) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(eval $(call stage_inputs,$(TOP_DIR)/1_synth,$(TOP_DIR)/sources.f $(TOP_RTL) $(TOP_SDC_ALL) $(SLICE_LEF) $(SLICE_LIB) tools/synth.tcl))
$(TOP_DIR)/1_synth.v: private MACRO_LIBS += $(SLICE_LIB)
$(TOP_DIR)/1_synth.v: private MACRO_LEFS += $(SLICE_LEF)
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sum
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call run_synthesis,spmv_engine,$(TOP_DIR)/sources.f,$(TOP_SDC),$@.new,$(TOP_REPORTS)) \
		> $(TOP_LOGS)/1_synth.log 2>&1 || { tail -30 $(TOP_LOGS)/1_synth.log; exit 1; }
	$(call run_layout,flow/common/cell_counts.tcl,$(TOP_LOGS)/1_cell_counts.log,$(TOP_ENV) FLOW_TOP=spmv_engine NETLIST=$@.new)
	mv $@.new $@

# layout stages, each from the checkpoint of the one before
$(eval $(call stage_inputs,$(TOP_DIR)/2_floorplan,$(TOP_DIR)/1_synth.v flow/top/floorplan.tcl $(TOP_TCL) $(TOP_SDC_ALL)))
$(eval $(call stage_inputs,$(TOP_DIR)/3_pdn,$(TOP_DIR)/2_floorplan.odb flow/top/pdn.tcl $(TOP_TCL)))
$(eval $(call stage_inputs,$(TOP_DIR)/4_scan,$(TOP_DIR)/3_pdn.odb flow/common/scan_swap.tcl $(TOP_TCL)))
$(eval $(call stage_inputs,$(TOP_DIR)/5_global_place,$(TOP_DIR)/4_scan.odb flow/top/global_place.tcl $(TOP_TCL) $(TOP_SDC_ALL)))
$(eval $(call stage_inputs,$(TOP_DIR)/6_stitch,$(TOP_DIR)/5_global_place.odb flow/top/scan_stitch.tcl $(TOP_TCL)))
$(eval $(call stage_inputs,$(TOP_DIR)/6_checks,$(TOP_DIR)/6_stitch.odb flow/common/checks.tcl $(TOP_TCL) $(TOP_SDC_ALL)))
$(eval $(call stage_inputs,$(TOP_DIR)/7_detail_place,$(TOP_DIR)/6_stitch.odb flow/top/detail_place.tcl flow/top/strip_utilization.tcl flow/common/place_reports.tcl $(TOP_TCL) $(TOP_SDC_ALL)))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.sum
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(call run_layout,flow/top/floorplan.tcl,$(TOP_LOGS)/2_floorplan.log,$(TOP_ENV))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sum
	$(call run_layout,flow/top/pdn.tcl,$(TOP_LOGS)/3_pdn.log,$(TOP_ENV))
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.sum
	$(call run_layout,flow/common/scan_swap.tcl,$(TOP_LOGS)/4_scan.log,$(TOP_ENV) FLOW_STAGE_IN=3_pdn FLOW_STAGE_OUT=4_scan)
$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/5_global_place.sum
	$(call run_layout,flow/top/global_place.tcl,$(TOP_LOGS)/5_global_place.log,$(TOP_ENV))
$(TOP_DIR)/6_stitch.odb: $(TOP_DIR)/6_stitch.sum
	$(call run_layout,flow/top/scan_stitch.tcl,$(TOP_LOGS)/6_stitch.log,$(TOP_ENV))
$(TOP_DIR)/7_detail_place.odb $(TOP_DIR)/7_detail_place.def &: $(TOP_DIR)/7_detail_place.sum
	$(call run_layout,flow/top/detail_place.tcl,$(TOP_LOGS)/7_detail_place.log,$(TOP_ENV))

# clock tree, routing and the merged GDS
# both corners are timed from the tree on, each with the slice's own view
SLICE_LIB_FF ?= $(SLICE_DIR)/views/spmv_slice_FF.lib
$(SLICE_LIB_FF): $(SLICE_LEF) ;
SLICE_GDS ?= $(SLICE_DIR)/final.gds
SLICE_CLOCK_SS ?= $(SLICE_DIR)/views/spmv_slice_clock_SS.tcl
SLICE_CLOCK_FF ?= $(SLICE_DIR)/views/spmv_slice_clock_FF.tcl
$(SLICE_CLOCK_SS) $(SLICE_CLOCK_FF): $(SLICE_LEF) ;
TOP_CORNER_ENV := $(TOP_ENV) MACRO_LIBS="$(MACRO_LIBS)" SLICE_LIB_SS=$(SLICE_LIB) SLICE_LIB_FF=$(SLICE_LIB_FF) \
	SLICE_CLOCK_SS=$(SLICE_CLOCK_SS) SLICE_CLOCK_FF=$(SLICE_CLOCK_FF)
TOP_LATE_TCL := flow/top/corners.tcl flow/top/clock_reports.tcl $(TOP_TCL) $(TOP_SDC_ALL) $(SLICE_LIB) $(SLICE_LIB_FF) \
	$(SLICE_CLOCK_SS) $(SLICE_CLOCK_FF)

$(eval $(call stage_inputs,$(TOP_DIR)/8_cts,$(TOP_DIR)/7_detail_place.odb flow/top/cts.tcl flow/top/repair_modes.tcl $(TOP_LATE_TCL)))
$(eval $(call stage_inputs,$(TOP_DIR)/9_route,$(TOP_DIR)/8_cts.odb flow/top/route.tcl flow/top/repair_modes.tcl $(TOP_LATE_TCL)))

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/8_cts.sum
	$(call run_layout,flow/top/cts.tcl,$(TOP_LOGS)/8_cts.log,$(TOP_CORNER_ENV))
$(TOP_DIR)/9_route.odb: $(TOP_DIR)/9_route.sum
	$(call run_layout,flow/top/route.tcl,$(TOP_LOGS)/9_route.log,$(TOP_CORNER_ENV))

# ECO on the routed database: repair on extracted parasitics in every mode, incremental route, fill and
# the files that the GDS and sign-off read
$(eval $(call stage_inputs,$(TOP_DIR)/10_eco,$(TOP_DIR)/9_route.odb flow/top/extract.tcl flow/top/eco.tcl flow/top/repair_modes.tcl flow/top/strip_utilization.tcl $(TOP_LATE_TCL)))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/10_eco.sum
	$(call run_layout,flow/top/extract.tcl,$(TOP_LOGS)/10_extract.log,$(TOP_ENV))
	$(call run_layout,flow/top/eco.tcl,$(TOP_LOGS)/10_eco.log,$(TOP_CORNER_ENV))

# the slices come in as the slice flow's own GDS, whose cells replace those of the same name
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(SLICE_GDS) flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top spmv_engine \
		--lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(abspath $(SLICE_LEF)) --gds $(CELL_GDS) $(CLOCK_GDS) \
		--child $(SLICE_GDS) --black-box 'fakeram_.*' --output $@.new \
		> $(TOP_LOGS)/11_gds.log 2>&1 || { tail -30 $(TOP_LOGS)/11_gds.log; exit 1; }
	mv $@.new $@

# checks that fail the flow, on the stitched top in every mode
$(TOP_DIR)/6_checks.pass: $(TOP_DIR)/6_checks.sum
	rm -f $@
	for mode in func mbist shift; do \
		$(call run_layout,flow/common/checks.tcl,$(TOP_LOGS)/6_checks_$$mode.log,$(TOP_ENV) FLOW_STAGE_IN=6_stitch FLOW_MODE=$$mode) || exit 1; \
	done
	touch $@

# static drop at the typical corner against the feed points of the power grid, each slice drawing the
# power of its own sign-off run
SLICE_REPORT ?= build/signoff/spmv_slice/report.json
$(TOP_REPORTS)/ir_drop.rpt: $(TOP_DIR)/final.def $(SLICE_LEF) $(SLICE_REPORT) flow/top/ir_drop.tcl flow/top/settings.tcl
	power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SLICE_REPORT)) && \
	$(call run_layout,flow/top/ir_drop.tcl,$(TOP_LOGS)/ir_drop.log,$(TOP_ENV) FLOW_CORNER=TT FLOW_DEF=$< SLICE_POWER_MW=$$power)

# global routing demand of the placed top, by layer
$(TOP_REPORTS)/place_congestion.rpt: $(TOP_DIR)/7_detail_place.odb flow/top/place_congestion.tcl $(TOP_TCL)
	$(call run_layout,flow/top/place_congestion.tcl,$(TOP_LOGS)/place_congestion.log,$(TOP_ENV))

# pictures, drawn from the DEF
$(TOP_REPORTS)/spmv_engine_placed.png: $(TOP_DIR)/7_detail_place.odb flow/top/picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl \
		> $(TOP_LOGS)/picture.log 2>&1 || { tail -30 $(TOP_LOGS)/picture.log; exit 1; }
$(TOP_REPORTS)/spmv_engine_routed.png: $(TOP_DIR)/final.def flow/top/routed_picture.tcl
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/routed_picture.tcl \
		> $(TOP_LOGS)/routed_picture.log 2>&1 || { tail -30 $(TOP_LOGS)/routed_picture.log; exit 1; }

# setup at SS on the placed layouts (placement estimates) and on the trees routed globally, with the
# failing endpoints and the SLVT share, of both levels at the grade that CORE_PERIOD_PS names
STAGE_TIMING ?= $(FLOW_DIR)/stage_timing.txt
stage-timing:
	rm -f $(STAGE_TIMING)
	for stage in 7_detail_place:placement 8_cts:global_routing; do \
		$(call run_layout,flow/common/stage_timing.tcl,$(SLICE_LOGS)/stage_timing.log,STAGE_DB=$(SLICE_DIR)/$${stage%%:*}.odb STAGE_PARASITICS=$${stage##*:}) || exit 1; \
		grep -E '^(stage|path)' $(SLICE_LOGS)/stage_timing.log >> $(STAGE_TIMING); \
		$(call run_layout,flow/common/stage_timing.tcl,$(TOP_LOGS)/stage_timing.log,$(TOP_ENV) STAGE_DB=$(TOP_DIR)/$${stage%%:*}.odb STAGE_PARASITICS=$${stage##*:}) || exit 1; \
		grep -E '^(stage|path)' $(TOP_LOGS)/stage_timing.log >> $(STAGE_TIMING); \
	done
	cat $(STAGE_TIMING)

synth-top: $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/7_detail_place.odb $(TOP_REPORTS)/spmv_engine_placed.png
congestion-top: $(TOP_REPORTS)/place_congestion.rpt
cts-top: $(TOP_DIR)/8_cts.odb
eco-top: $(TOP_DIR)/final.odb
route-top: $(TOP_DIR)/final.gds $(TOP_REPORTS)/spmv_engine_routed.png
check-top: $(TOP_DIR)/6_checks.pass
ir-top: $(TOP_REPORTS)/ir_drop.rpt

clean-top:
	rm -rf $(TOP_DIR)/*.sum $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v $(TOP_DIR)/*.spef $(TOP_DIR)/*.gds $(TOP_LOGS) $(TOP_REPORTS)

.PHONY: stage-timing synth-top floorplan-top place-top congestion-top cts-top eco-top route-top check-top ir-top clean-top

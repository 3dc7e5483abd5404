-include tb/bench.mk
include flow/common/platform.mk
include tools/tools.mk
include flow/common/memory.mk

FLOW_DIR := build/flow
SLICE_DIR := $(FLOW_DIR)/spmv_slice
SLICE_LOGS := $(SLICE_DIR)/logs

# slice sources: packages first, then every module but those of the top level
TOP_ONLY_RTL := rtl/spmv_pkg.sv rtl/spmv_bist_ctrl.sv rtl/spmv_sync.sv rtl/spmv_reset_sync.sv \
	$(wildcard rtl/spmv_engine*.sv rtl/spmv_dispatch*.sv rtl/spmv_collect*.sv rtl/spmv_apb*.sv rtl/spmv_handshake*.sv)
SLICE_RTL ?= $(filter-out $(TOP_ONLY_RTL),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SLICE_SDC := constraints/spmv_grade.sdc constraints/spmv_slice.base.sdc constraints/spmv_slice.ports.sdc \
	constraints/spmv_slice.func.sdc constraints/spmv_slice.mbist.sdc constraints/spmv_slice.shift.sdc
COMMON_TCL := flow/common/libraries.tcl flow/common/lefs.tcl flow/common/layout_setup.tcl flow/slice/settings.tcl

export FLOW_RESULTS := $(SLICE_DIR)
export FLOW_REPORTS := $(SLICE_DIR)/reports
export FLOW_SETTINGS := flow/slice/settings.tcl
export FLOW_SDC_PREFIX := constraints/spmv_slice

# a stage is redone when the content of its inputs changes, whatever their dates
define stage_inputs
$(1).sum: $(2) FORCE
	@mkdir -p $$(@D) $(SLICE_LOGS) $(FLOW_REPORTS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(SLICE_DIR)/sources.f: FORCE
	@mkdir -p $(@D)
	@echo $(SLICE_RTL) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(eval $(call stage_inputs,$(SLICE_DIR)/1_synth,$(SLICE_DIR)/sources.f $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/common/cell_counts.tcl))
$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.sum
	$(call run_synthesis,spmv_slice,$(SLICE_DIR)/sources.f,constraints/spmv_slice.func.sdc,$@.new,$(FLOW_REPORTS)) \
		> $(SLICE_LOGS)/1_synth.log 2>&1 || { tail -30 $(SLICE_LOGS)/1_synth.log; exit 1; }
	$(call run_layout,flow/common/cell_counts.tcl,$(SLICE_LOGS)/1_cell_counts.log,FLOW_TOP=spmv_slice NETLIST=$@.new)
	mv $@.new $@

# layout stages, each from the checkpoint of the one before
$(eval $(call stage_inputs,$(SLICE_DIR)/2_floorplan,$(SLICE_DIR)/1_synth.v flow/slice/floorplan.tcl $(COMMON_TCL) $(SLICE_SDC)))
$(eval $(call stage_inputs,$(SLICE_DIR)/3_pdn,$(SLICE_DIR)/2_floorplan.odb flow/slice/pdn.tcl $(COMMON_TCL)))
$(eval $(call stage_inputs,$(SLICE_DIR)/4_scan,$(SLICE_DIR)/3_pdn.odb flow/common/scan_swap.tcl $(COMMON_TCL)))
$(eval $(call stage_inputs,$(SLICE_DIR)/5_global_place,$(SLICE_DIR)/4_scan.odb flow/slice/global_place.tcl $(COMMON_TCL) $(SLICE_SDC)))
$(eval $(call stage_inputs,$(SLICE_DIR)/6_stitch,$(SLICE_DIR)/5_global_place.odb flow/common/scan_stitch.tcl $(COMMON_TCL)))
$(eval $(call stage_inputs,$(SLICE_DIR)/7_detail_place,$(SLICE_DIR)/6_stitch.odb flow/slice/detail_place.tcl flow/common/place_reports.tcl $(COMMON_TCL) $(SLICE_SDC)))
$(eval $(call stage_inputs,$(SLICE_DIR)/6_checks,$(SLICE_DIR)/6_stitch.odb flow/common/checks.tcl $(COMMON_TCL) $(SLICE_SDC)))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.sum
	$(call run_layout,flow/slice/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log)
$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.sum
	$(call run_layout,flow/slice/pdn.tcl,$(SLICE_LOGS)/3_pdn.log)
$(SLICE_DIR)/4_scan.odb: $(SLICE_DIR)/4_scan.sum
	$(call run_layout,flow/common/scan_swap.tcl,$(SLICE_LOGS)/4_scan.log,FLOW_STAGE_IN=3_pdn FLOW_STAGE_OUT=4_scan)
$(SLICE_DIR)/5_global_place.odb: $(SLICE_DIR)/5_global_place.sum
	$(call run_layout,flow/slice/global_place.tcl,$(SLICE_LOGS)/5_global_place.log)
$(SLICE_DIR)/6_stitch.odb: $(SLICE_DIR)/6_stitch.sum
	$(call run_layout,flow/common/scan_stitch.tcl,$(SLICE_LOGS)/6_stitch.log,FLOW_STAGE_IN=5_global_place FLOW_STAGE_OUT=6_stitch)
$(SLICE_DIR)/7_detail_place.odb $(SLICE_DIR)/7_detail_place.def &: $(SLICE_DIR)/7_detail_place.sum
	$(call run_layout,flow/slice/detail_place.tcl,$(SLICE_LOGS)/7_detail_place.log)

# clock tree, routing and the merged GDS
# the clock tree alone takes SLVT buffers, whose views are loaded from the tree on
PYTHON_EXE ?= /opt/eda/bin/python3
CLOCK_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CLOCK_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CLOCK_LIBS_SS := $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
CLOCK_LIBS_TT := $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
CLOCK_LIBS_FF := $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
export CLOCK_LEF CLOCK_LIBS_SS CLOCK_LIBS_TT CLOCK_LIBS_FF

$(eval $(call stage_inputs,$(SLICE_DIR)/8_cts,$(SLICE_DIR)/7_detail_place.odb flow/slice/cts.tcl flow/slice/corners.tcl $(COMMON_TCL) $(SLICE_SDC)))
$(eval $(call stage_inputs,$(SLICE_DIR)/9_route,$(SLICE_DIR)/8_cts.odb flow/slice/route.tcl flow/slice/corners.tcl $(COMMON_TCL) $(SLICE_SDC)))

$(SLICE_DIR)/8_cts.odb: $(SLICE_DIR)/8_cts.sum
	$(call run_layout,flow/slice/cts.tcl,$(SLICE_LOGS)/8_cts.log)
$(SLICE_DIR)/9_route.odb: $(SLICE_DIR)/9_route.sum
	$(call run_layout,flow/slice/route.tcl,$(SLICE_LOGS)/9_route.log)

# repair on extracted parasitics and incremental routing, then fill
$(eval $(call stage_inputs,$(SLICE_DIR)/10_eco,$(SLICE_DIR)/9_route.odb flow/slice/eco.tcl flow/slice/corners.tcl $(COMMON_TCL) $(SLICE_SDC)))
$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef &: $(SLICE_DIR)/10_eco.sum
	$(call run_layout,flow/slice/eco.tcl,$(SLICE_LOGS)/10_eco.log)

CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.def flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top spmv_slice \
		--lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(CLOCK_GDS) --black-box 'fakeram_.*' --output $@.new \
		> $(SLICE_LOGS)/11_gds.log 2>&1 || { tail -30 $(SLICE_LOGS)/11_gds.log; exit 1; }
	mv $@.new $@

# checks that fail the flow, on the globally placed and stitched slice in every mode
$(SLICE_DIR)/6_checks.pass: $(SLICE_DIR)/6_checks.sum
	rm -f $@
	for mode in func mbist shift; do \
		$(call run_layout,flow/common/checks.tcl,$(SLICE_LOGS)/6_checks_$$mode.log,FLOW_STAGE_IN=6_stitch FLOW_MODE=$$mode) || exit 1; \
	done
	touch $@

# picture and abstract
$(eval $(call stage_inputs,$(SLICE_DIR)/picture,$(SLICE_DIR)/7_detail_place.def flow/common/picture.tcl flow/common/lefs.tcl))
$(SLICE_DIR)/reports/spmv_slice_placed.png: $(SLICE_DIR)/picture.sum
	QT_QPA_PLATFORM=offscreen FLOW_STAGE_IN=7_detail_place openroad -no_splash -exit flow/common/picture.tcl \
		> $(SLICE_LOGS)/picture.log 2>&1
$(eval $(call stage_inputs,$(SLICE_DIR)/routed_picture,$(SLICE_DIR)/final.def flow/slice/picture.tcl flow/common/lefs.tcl))
$(SLICE_DIR)/reports/spmv_slice_routed.png: $(SLICE_DIR)/routed_picture.sum
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/slice/picture.tcl > $(SLICE_LOGS)/routed_picture.log 2>&1 \
		|| { tail -30 $(SLICE_LOGS)/routed_picture.log; exit 1; }
$(eval $(call stage_inputs,$(SLICE_DIR)/views,$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def flow/slice/view_parasitics.tcl flow/slice/views.tcl flow/slice/abstract.py $(COMMON_TCL) $(SLICE_SDC)))
$(SLICE_DIR)/views/spmv_slice.lef: $(SLICE_DIR)/views.sum
	mkdir -p $(@D)
	openroad -threads $(THREADS) -no_splash -exit flow/slice/view_parasitics.tcl \
		> $(SLICE_LOGS)/view_parasitics.log 2>&1 || { tail -30 $(SLICE_LOGS)/view_parasitics.log; exit 1; }
	for corner in SS TT FF; do \
		$(call run_layout,flow/slice/views.tcl,$(SLICE_LOGS)/views_$$corner.log,FLOW_CORNER=$$corner) || exit 1; \
	done
	python3 flow/slice/abstract.py --input $(SLICE_DIR)/abstract/spmv_slice_router.lef --output $@.new --pin-layer M5 \
		> $(SLICE_LOGS)/abstract.log 2>&1 || { cat $(SLICE_LOGS)/abstract.log; exit 1; }
	mv $@.new $@

synth-slice: $(SLICE_DIR)/1_synth.v
floorplan-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/7_detail_place.odb $(SLICE_DIR)/reports/spmv_slice_placed.png
route-slice: $(SLICE_DIR)/final.gds $(SLICE_DIR)/reports/spmv_slice_routed.png
slice-views: $(SLICE_DIR)/views/spmv_slice.lef
ci-flow: $(SLICE_DIR)/6_checks.pass

clean-flow:
	rm -rf $(FLOW_DIR)/spmv_slice $(FLOW_DIR)/spmv_engine

include flow/top.mk
include tools/equivalence.mk
include checks/checks.mk
include ci.mk
include handoff.mk
include eco.mk

FORCE:
.PHONY: FORCE synth-slice floorplan-slice place-slice route-slice slice-views ci-flow clean-flow

# functional ECO on the released top: the stall counter PERF_STALLS
# rtl/, tb/ and tests/cases/ stay as released; the ECO's change to them is the patches in eco/, applied in
# name order to a copy in the build folder, which the ECO's design description names
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/bench.mk tb/models/* tests/cases/*/* tests/cases/*.py))

$(eval $(call stage_inputs,$(ECO_DIR)/source,$(ECO_PATCHES) $(ECO_ORIGINALS)))
$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# the patched testbench on the patched RTL, every run of the sign-off list, from the copy's root
ECO_BENCH_DIR := $(abspath $(ECO_DIR)/bench)
bench-eco: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench-all BENCH_DIR=$(ECO_BENCH_DIR)

# one run: make bench-eco-run TEST=back_to_back
bench-eco-run: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) -f tb/bench.mk bench BENCH_DIR=$(ECO_BENCH_DIR)

.PHONY: eco-source bench-eco bench-eco-run

# synthesis of the patched top, with the script and constraints of the released top
ECO_TOP_DIR ?= $(FLOW_DIR)/spmv_engine_eco
ECO_TOP_LOGS := $(ECO_TOP_DIR)/logs
ECO_TOP_REPORTS := $(ECO_TOP_DIR)/reports
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL))

$(ECO_TOP_DIR)/sources.f: $(ECO_SOURCE)/applied
	@mkdir -p $(@D)
	@echo $(ECO_TOP_RTL) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call stage_inputs,$(ECO_TOP_DIR)/1_synth,$(ECO_DIR)/source.sum $(TOP_SDC_ALL) $(SLICE_LEF) $(SLICE_LIB) tools/synth.tcl))
$(ECO_TOP_DIR)/1_synth.v: private MACRO_LIBS += $(SLICE_LIB)
$(ECO_TOP_DIR)/1_synth.v: private MACRO_LEFS += $(SLICE_LEF)
$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/1_synth.sum $(ECO_TOP_DIR)/sources.f
	@mkdir -p $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS)
	$(call run_synthesis,spmv_engine,$(ECO_TOP_DIR)/sources.f,$(TOP_SDC),$@.new,$(ECO_TOP_REPORTS)) \
		> $(ECO_TOP_LOGS)/1_synth.log 2>&1 || { tail -30 $(ECO_TOP_LOGS)/1_synth.log; exit 1; }
	mv $@.new $@

synth-eco: $(ECO_TOP_DIR)/1_synth.v

.PHONY: synth-eco

# the gate change: new registers with their cones from the patched netlist, and the correction netlist in
# front of the registers whose next state changes
ECO_PATCH_INPUTS := $(ECO_TOP_DIR)/1_synth.v $(TOP_DIR)/final.v eco/read_correction.v eco/read_correction.tsv \
	flow/eco/derive_patch.py
$(ECO_TOP_DIR)/patch.tcl: $(ECO_PATCH_INPUTS)
	python3 flow/eco/derive_patch.py --released $(TOP_DIR)/final.v --patched $(ECO_TOP_DIR)/1_synth.v \
		--correction eco/read_correction.v --connections eco/read_correction.tsv \
		--lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_LEF) --output $@.new --report $(ECO_TOP_REPORTS)/derivation.rpt
	mv $@.new $@

# the ECO stage on the released routed database, in its own folder
ECO_ENV := $(TOP_CORNER_ENV) FLOW_RESULTS=$(ECO_TOP_DIR) FLOW_REPORTS=$(ECO_TOP_REPORTS) \
	ECO_START_DB=$(TOP_DIR)/final.odb ECO_START_SPEF=$(TOP_DIR)/final.spef ECO_PATCH=$(ECO_TOP_DIR)/patch.tcl
$(eval $(call stage_inputs,$(ECO_TOP_DIR)/eco,$(ECO_TOP_DIR)/patch.tcl $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
	flow/eco/functional_eco.tcl flow/top/repair_modes.tcl flow/top/strip_utilization.tcl $(TOP_LATE_TCL)))
# the stage runs at a fixed thread count, so that it gives the same layout whatever make is given
ECO_THREADS := 8
$(ECO_TOP_DIR)/final.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef &: $(ECO_TOP_DIR)/eco.sum
	$(call run_layout,flow/eco/functional_eco.tcl,$(ECO_TOP_LOGS)/eco.log,$(ECO_ENV) THREADS=$(ECO_THREADS))

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.def $(SLICE_GDS) flow/top/merge_gds.py
	$(PYTHON_EXE) flow/top/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top spmv_engine \
		--lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(abspath $(SLICE_LEF)) --gds $(CELL_GDS) $(CLOCK_GDS) \
		--child $(SLICE_GDS) --black-box 'fakeram_.*' --output $@.new \
		> $(ECO_TOP_LOGS)/gds.log 2>&1 || { tail -30 $(ECO_TOP_LOGS)/gds.log; exit 1; }
	mv $@.new $@

functional-eco: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_REPORTS)/spmv_engine_eco_routed.png $(ECO_TOP_REPORTS)/spmv_engine_eco_strip.png

.PHONY: functional-eco

# a layout session of one's own on the ECO's environment: make eco-session SCRIPT=path.tcl
eco-session:
	$(call run_layout,$(SCRIPT),$(ECO_TOP_LOGS)/session.log,$(ECO_ENV))

.PHONY: eco-session

# pictures of the routed ECO layout: the whole top, and the north strip with the ECO's cells highlighted
ECO_STRIP_HEIGHT := $(shell awk '/^set strip_rows/ {rows = $$3} /^set row_height/ {height = $$3} END {print rows * height}' flow/top/settings.tcl)
$(ECO_TOP_REPORTS)/spmv_engine_eco_routed.png: $(ECO_TOP_DIR)/final.def flow/top/routed_picture.tcl
	mkdir -p $(ECO_TOP_DIR)/picture
	$(TOP_ENV) FLOW_RESULTS=$(ECO_TOP_DIR) FLOW_REPORTS=$(ECO_TOP_DIR)/picture QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/top/routed_picture.tcl > $(ECO_TOP_LOGS)/routed_picture.log 2>&1 \
		|| { tail -30 $(ECO_TOP_LOGS)/routed_picture.log; exit 1; }
	mv $(ECO_TOP_DIR)/picture/spmv_engine_routed.png $@
$(ECO_TOP_REPORTS)/spmv_engine_eco_strip.png: $(ECO_TOP_DIR)/final.def flow/eco/strip_picture.py
	$(PYTHON_EXE) flow/eco/strip_picture.py --def $< --lef $(CELL_LEFS) $(CLOCK_LEF) --cells $(ECO_TOP_REPORTS)/eco_cells.rpt \
		--strip-height $(ECO_STRIP_HEIGHT) --output $@ > $(ECO_TOP_LOGS)/strip_picture.log 2>&1 \
		|| { tail -30 $(ECO_TOP_LOGS)/strip_picture.log; exit 1; }

# the project's own checks on the ECO layout at both grades, with the unchanged slice, filed apart from
# the released layout's; the BIST cycles and the four-state run read the patched RTL
ECO_CHECKS_DIR := build/checks/eco
own-checks-eco: eco-source
	$(MAKE) --no-print-directory bench-eco-run TEST=bist > /dev/null 2>&1 || true
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_TOP_RUN=spmv_engine_eco \
		CHECK_TOP_NETLIST=$(ECO_TOP_DIR)/final.v CHECK_TOP_DEF=$(ECO_TOP_DIR)/final.def \
		IR_TOP_REPORT_1111=build/signoff/spmv_engine_eco/report.json \
		IR_TOP_REPORT_1000=build/signoff/spmv_engine_eco_1ghz/report.json \
		BIST_LOG=$(ECO_BENCH_DIR)/bist.log FOUR_STATE_RTL="$(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(BENCH_RTL))"

.PHONY: own-checks-eco

# the start and the ECO layout side by side at each grade, in the layout's timer with its own extraction
eco-compare: $(ECO_TOP_DIR)/final.odb
	for period in 1111 1000; do \
		rm -f $(ECO_TOP_REPORTS)/eco_compare_$$period.rpt; \
		$(call run_layout,flow/eco/compare.tcl,$(ECO_TOP_LOGS)/compare_start_$$period.log,$(ECO_ENV) CORE_PERIOD_PS=$$period \
			COMPARE_NAME=start COMPARE_DB=$(TOP_DIR)/final.odb COMPARE_SPEF=$(TOP_DIR)/final.spef \
			COMPARE_REPORT=$(ECO_TOP_REPORTS)/eco_compare_$$period.rpt) || exit 1; \
		$(call run_layout,flow/eco/compare.tcl,$(ECO_TOP_LOGS)/compare_eco_$$period.log,$(ECO_ENV) CORE_PERIOD_PS=$$period \
			COMPARE_NAME=eco COMPARE_DB=$(ECO_TOP_DIR)/final.odb COMPARE_SPEF=$(ECO_TOP_DIR)/final.spef \
			COMPARE_REPORT=$(ECO_TOP_REPORTS)/eco_compare_$$period.rpt) || exit 1; \
	done
	cat $(ECO_TOP_REPORTS)/eco_compare_*.rpt

.PHONY: eco-compare

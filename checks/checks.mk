CHECKS_DIR := build/checks
FLOORPLAN_CHECK := python3 checks/floorplan_targets.py
PLACED_SLICE_DEF ?= build/flow/spmv_slice/7_detail_place.def
PLACED_TOP_DEF ?= build/flow/spmv_engine/7_detail_place.def
SLICE_VIEW_LEF ?= build/flow/spmv_slice/views/spmv_slice.lef

# plain channels between macros, from the specification's floorplan
CHANNEL_LIMIT := 12

check-floorplan-slice: $(PLACED_SLICE_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(FLOORPLAN_CHECK) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) \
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
	$(FLOORPLAN_CHECK) --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(SLICE_VIEW_LEF) \
		--settings flow/top/settings.tcl --limits signoff/spmv_engine.limits.toml \
		--macro 'u_slice*=R0' --macro-count 8 --macro-grid 4x2 \
		--channel-limit $(CHANNEL_LIMIT) --channel-rule all \
		--pins 'southwest:clk' --pins 'west:scan_*,test_mode' --pins 'north:*' \
		> $(CHECKS_DIR)/floorplan_top.txt || { cat $(CHECKS_DIR)/floorplan_top.txt; exit 1; }
	@cat $(CHECKS_DIR)/floorplan_top.txt

.PHONY: check-floorplan-slice check-floorplan-top

# sign-off targets that the sign-off command does not measure, on the final files of both levels
CHECK_SLICE_NETLIST ?= build/flow/spmv_slice/final.v
CHECK_SLICE_DEF ?= build/flow/spmv_slice/final.def
CHECK_TOP_NETLIST ?= build/flow/spmv_engine/final.v
CHECK_TOP_DEF ?= build/flow/spmv_engine/final.def
# parasitics as sign-off extracted them, by level and corner, which the hand-off carries too; the router's
# own extraction reads the wires some 8% heavier
CHECK_PARASITICS ?= build/signoff
check_spef = $(CHECK_PARASITICS)/$(1)/parasitics/$(2).spef
CHECK_MODES ?= func mbist shift
CHECK_EXTRA_SDC ?=
check_libs = $(LIBS_$(1)) $(CLOCK_LIBS_$(1)) $(MACRO_LIBS)
show_result = status=$$?; cat $(1); exit $$status

# flat timing of the top with every slice copy, one session per mode and corner
# the port budgets count from the top's own reference pin, resolved on its routed layout and the sign-off's
# parasitics as for the hand-off, because the slices' later registers never see a port
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_REFERENCE_DEF ?= $(CHECK_TOP_DEF)
FLAT_SDC := $(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,$(FLAT_DIR)/constraints/spmv_engine.$(mode).$(corner).sdc))
flat_session = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_RESULTS=$(FLAT_DIR)/$(1)_$(2).tsv CHECK_LIBS="$(call timing_libs,$(call check_libs,$(2)))" \
	CHECK_SDC=$(FLAT_DIR)/constraints/spmv_engine.$(1).$(2).sdc \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_SPEF=$(call check_spef,spmv_engine,$(2)) \
	SLICE_SPEF=$(call check_spef,spmv_slice,$(2)) CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC)

$(FLAT_SDC): $(FLAT_DIR)/constraints/%.sdc: handoff/constraints.tcl
	@mkdir -p $(@D)
	@$(call generate_constraints,spmv_engine,$(call sdc_mode,$*),$(call sdc_corner,$*),$@,$(FLAT_REFERENCE_DEF),\
		$(call check_spef,spmv_engine,$(call sdc_corner,$*)),$(@:.sdc=.log))

check-flat-timing: THREADS := 4
check-flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@{ $(MAKE) --no-print-directory -j$(THREADS) $(TIMING_LIBS) && $(MAKE) --no-print-directory -j$(THREADS) $(FLAT_SDC); } \
		> $(FLAT_DIR)/constraints.log 2>&1 || true
	@$(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,\
		($(call run_layout,checks/flat_timing.tcl,$(FLAT_DIR)/$(mode)_$(corner).log,$(call flat_session,$(mode),$(corner)))) \
		> /dev/null 2>&1 || true;))
	@python3 checks/timing_results.py flat --dir $(FLAT_DIR) --modes $(CHECK_MODES) > $(CHECKS_DIR)/flat_timing.txt; \
		$(call show_result,$(CHECKS_DIR)/flat_timing.txt)

# SRAM read paths of the slice with the collars in place
SRAM_DIR := $(CHECKS_DIR)/sram_paths

check-sram-paths: THREADS := 4
check-sram-paths:
	@rm -rf $(SRAM_DIR) && mkdir -p $(SRAM_DIR)
	@($(call run_layout,checks/sram_paths.tcl,$(SRAM_DIR)/func_SS.log,CHECK_RESULTS=$(SRAM_DIR)/func_SS.tsv \
		CHECK_LIBS="$(call check_libs,SS)" SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(call check_spef,spmv_slice,SS) \
		CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC))) > /dev/null 2>&1 || true
	@python3 checks/timing_results.py sram --results $(SRAM_DIR)/func_SS.tsv > $(CHECKS_DIR)/sram_paths.txt; \
		$(call show_result,$(CHECKS_DIR)/sram_paths.txt)

# the slice's timing views against flat timing, port group by port group, for one slice copy in each row;
# both sessions read sign-off's parasitics and the flat check's constraints, whose port budgets count from
# the top's own reference pin, and the eight run side by side. The scan ports are compared in shift mode
# alone, because in the functional modes the flat netlist carries the held scan enable into every scan
# flop, which the view cannot see
VIEW_DIR := $(CHECKS_DIR)/view_agreement
VIEW_SLICES := u_slice0 u_slice4
VIEW_GROUPS_func := ld_* job_* res_* bist_* test_mode rst_n
VIEW_GROUPS_shift := scan_*
VIEW_SDC := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT_DIR)/constraints/spmv_engine.$(mode).$(corner).sdc))
view_session = CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULTS=$(VIEW_DIR)/$(1)_$(2)_$(3).tsv \
	CHECK_LIBS="$(call timing_libs,$(call check_libs,$(3))) $(if $(filter view,$(1)),$(SLICE_DIR)/views/spmv_slice_$(3).lib)" \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	TOP_SPEF=$(call check_spef,spmv_engine,$(3)) SLICE_SPEF=$(call check_spef,spmv_slice,$(3)) \
	CHECK_SDC=$(FLAT_DIR)/constraints/spmv_engine.$(2).$(3).sdc \
	CHECK_GROUPS="$(VIEW_GROUPS_$(2))" CHECK_SLICES="$(VIEW_SLICES)"

check-view-agreement: THREADS := 2
check-view-agreement:
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	@{ $(MAKE) --no-print-directory -j4 $(TIMING_LIBS) && $(MAKE) --no-print-directory -j4 $(VIEW_SDC); } \
		> $(VIEW_DIR)/constraints.log 2>&1 || true
	@$(foreach view,view flat,$(foreach mode,func shift,$(foreach corner,SS FF,\
		($(call run_layout,checks/slice_ports.tcl,$(VIEW_DIR)/$(view)_$(mode)_$(corner).log,$(call view_session,$(view),$(mode),$(corner)))) \
		> /dev/null 2>&1 &))) wait
	@python3 checks/view_agreement.py $(foreach mode,func shift,$(foreach corner,SS FF,--session $(mode) $(corner) \
		$(VIEW_DIR)/view_$(mode)_$(corner).tsv $(VIEW_DIR)/flat_$(mode)_$(corner).tsv)) > $(CHECKS_DIR)/view_agreement.txt; \
		$(call show_result,$(CHECKS_DIR)/view_agreement.txt)

# SLVT share of each level's own cells
check-vt-share:
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/vt_share.py --level spmv_slice $(CHECK_SLICE_NETLIST) --level spmv_engine $(CHECK_TOP_NETLIST) \
		> $(CHECKS_DIR)/vt_share.txt; $(call show_result,$(CHECKS_DIR)/vt_share.txt)

# utilization, channels and chain structure of the routed layouts, by the floorplan check above
# the clock tree's SLVT cells need their LEF, which the placed layouts did not
ROUTED_DIR := $(CHECKS_DIR)/routed
ROUTED_LEFS := CELL_LEFS="$(CELL_LEFS) $(CLOCK_LEF)"

check-routed-layout:
	@rm -rf $(ROUTED_DIR) && mkdir -p $(ROUTED_DIR)
	@if [ -f $(CHECK_SLICE_DEF) ]; then $(MAKE) --no-print-directory -o $(CHECK_SLICE_DEF) check-floorplan-slice \
		PLACED_SLICE_DEF=$(CHECK_SLICE_DEF) CHECKS_DIR=$(ROUTED_DIR) $(ROUTED_LEFS) > /dev/null 2>&1 || true; fi
	@if [ -f $(CHECK_TOP_DEF) ]; then $(MAKE) --no-print-directory -o $(CHECK_TOP_DEF) check-floorplan-top \
		PLACED_TOP_DEF=$(CHECK_TOP_DEF) CHECKS_DIR=$(ROUTED_DIR) $(ROUTED_LEFS) > /dev/null 2>&1 || true; fi
	@python3 checks/layout_targets.py \
		--level slice $(CHECK_SLICE_DEF) $(ROUTED_DIR)/floorplan_slice.txt "utilization,scan flops,scan chains" \
		--level top $(CHECK_TOP_DEF) $(ROUTED_DIR)/floorplan_top.txt "channels,scan flops,scan chains" \
		> $(CHECKS_DIR)/routed_layout.txt; $(call show_result,$(CHECKS_DIR)/routed_layout.txt)

# March C- cycle count from the testbench's BIST run, or from another log of it given as BIST_LOG
BIST_LOG ?= $(BENCH_DIR)/bist.log

check-bist-cycles:
	@mkdir -p $(CHECKS_DIR)
	@if [ "$(BIST_LOG)" = "$(BENCH_DIR)/bist.log" ]; then \
		rm -f $(BIST_LOG); $(MAKE) --no-print-directory bench TEST=bist > /dev/null 2>&1; fi; \
		python3 checks/bist_cycles.py --log $(BIST_LOG) > $(CHECKS_DIR)/bist_cycles.txt; \
		$(call show_result,$(CHECKS_DIR)/bist_cycles.txt)

# shift through every chain of the final netlists, slices' chains through the top's ports
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_LENGTHS ?= $(SCAN_DIR)/lengths.hex

check-scan-shift:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@python3 checks/scan_shift.py prepare --top-netlist $(CHECK_TOP_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
		--top-def $(CHECK_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) \
		--slice-lef $(SLICE_VIEW_LEF) --liberty $(LIBS_TT) $(CLOCK_LIBS_TT) --models $(BENCH_MODELS) \
		--testbench checks/scan_shift_tb.sv --work $(SCAN_DIR) > $(CHECKS_DIR)/scan_shift.txt || \
		{ cat $(CHECKS_DIR)/scan_shift.txt; exit 1; }
	@$(call run_four_state,$(SCAN_DIR)/files.f,scan_shift_tb,1,+lengths=$(SCAN_LENGTHS) +polarity=$(SCAN_DIR)/polarity.hex) \
		> $(SCAN_DIR)/shift.log 2>&1; \
		python3 checks/scan_shift.py judge --work $(SCAN_DIR) --log $(SCAN_DIR)/shift.log --status $$? \
		>> $(CHECKS_DIR)/scan_shift.txt; $(call show_result,$(CHECKS_DIR)/scan_shift.txt)

# four-state simulation of the RTL: no unknown control output once reset has been taken
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_PLUSARGS ?=

check-four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@echo $(BENCH_MODELS) $(BENCH_RTL) checks/control_x_tb.sv | tr ' ' '\n' > $(FOUR_STATE_DIR)/files.f
	@$(call run_four_state,$(FOUR_STATE_DIR)/files.f,control_x_tb,1,$(FOUR_STATE_PLUSARGS)) > $(FOUR_STATE_DIR)/run.log 2>&1; \
		python3 checks/four_state.py --log $(FOUR_STATE_DIR)/run.log --status $$? > $(CHECKS_DIR)/four_state.txt; \
		$(call show_result,$(CHECKS_DIR)/four_state.txt)

# static IR drop of both levels from their sign-off runs, within each level's share
IR_SLICE_REPORT ?= build/signoff/spmv_slice/report.json
IR_TOP_REPORT ?= build/signoff/spmv_engine/report.json

check-ir-split:
	@mkdir -p $(CHECKS_DIR)
	@python3 checks/ir_split.py --level spmv_slice $(IR_SLICE_REPORT) signoff/spmv_slice.limits.toml \
		--level spmv_engine $(IR_TOP_REPORT) signoff/spmv_engine.limits.toml --total 3.0 \
		> $(CHECKS_DIR)/ir_split.txt; $(call show_result,$(CHECKS_DIR)/ir_split.txt)

OWN_CHECKS := check-flat-timing check-view-agreement check-sram-paths check-vt-share check-routed-layout check-bist-cycles \
	check-scan-shift check-four-state check-ir-split

# every target above, run to the end even where one fails
own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
		cat $(foreach target,$(OWN_CHECKS),$(CHECKS_DIR)/$(subst -,_,$(target:check-%=%)).txt) \
		> $(CHECKS_DIR)/own_checks.txt || status=1; exit $$status

.PHONY: check-flat-timing check-view-agreement check-sram-paths check-vt-share check-routed-layout check-bist-cycles check-scan-shift \
	check-four-state check-ir-split own-checks

# each script fails on a bad input: generated results, then perturbed runs on the current builds
test-own-checks:
	python3 -m unittest discover -s tests/checks -p 'test_results.py'

test-own-checks-builds:
	python3 -m unittest discover -s tests/checks -p 'test_builds.py' -v

.PHONY: test-own-checks test-own-checks-builds

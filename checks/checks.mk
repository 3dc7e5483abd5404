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
# the top's sign-off runs by name, whose parasitics the timing checks read: spmv_engine, or spmv_engine_eco
CHECK_TOP_RUN ?= spmv_engine
CHECK_MODES ?= func mbist shift
CHECK_EXTRA_SDC ?=
check_libs = $(LIBS_$(1)) $(CLOCK_LIBS_$(1)) $(MACRO_LIBS)
show_result = status=$$?; cat $(1); exit $$status

# speed grades by core period in ps, each judged on the same layout with its own sign-off runs
CHECK_GRADES ?= 1111 1000
grade_run_1111 :=
grade_run_1000 := _1ghz
$(foreach grade,$(CHECK_GRADES),$(if $(filter 1111 1000,$(grade)),,$(error no speed grade has a core period of $(grade) ps)))

# parasitics as sign-off extracted them, by level, corner and grade, which the hand-off carries too; the
# router's own extraction reads the wires some 8% heavier
CHECK_PARASITICS ?= build/signoff
check_spef = $(CHECK_PARASITICS)/$(1)$(grade_run_$(3))/parasitics/$(2).spef

# results below a check's folder are filed by grade, then by mode and corner
path_grade = $(firstword $(subst /, ,$(1)))
path_mode = $(firstword $(subst _, ,$(basename $(notdir $(1)))))
path_corner = $(word 2,$(subst _, ,$(basename $(notdir $(1)))))

# flat timing of the top with every slice copy, one session per grade, mode and corner
# the port budgets count from the top's own reference pin, resolved on its routed layout and the sign-off's
# parasitics as for the hand-off, because the slices' later registers never see a port
# OpenSTA's reading decides, as in sign-off. The layout tool times the same sessions beside it, and reads
# gates whose inputs share a net slower, since it counts those inputs as switching together
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_REFERENCE_DEF ?= $(CHECK_TOP_DEF)
FLAT_SDC := $(foreach grade,$(CHECK_GRADES),$(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,\
	$(FLAT_DIR)/$(grade)/constraints/spmv_engine.$(mode).$(corner).sdc)))
FLAT_RESULTS := $(foreach grade,$(CHECK_GRADES),$(foreach mode,$(CHECK_MODES),$(foreach corner,SS FF,\
	$(FLAT_DIR)/$(grade)/$(mode)_$(corner).sta.tsv $(FLAT_DIR)/$(grade)/$(mode)_$(corner).layout.tsv)))
flat_session = CORE_PERIOD_PS=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULTS=$(4) \
	CHECK_LIBS="$(call timing_libs,$(call check_libs,$(3)))" CHECK_SDC=$(FLAT_DIR)/$(1)/constraints/spmv_engine.$(2).$(3).sdc \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_SPEF=$(call check_spef,$(CHECK_TOP_RUN),$(3),$(1)) \
	SLICE_SPEF=$(call check_spef,spmv_slice,$(3),$(1)) CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC)

# the constraints are resolved as for the hand-off, whose generator takes the grade by its name; the
# files here are named MODE.CORNER below the grade's period, so their names are parsed here
period_grade = $(if $(filter 1111,$(1)),0p9ghz,$(if $(filter 1000,$(1)),1p0ghz,$(error no speed grade has a core period of $(1) ps)))
flat_sdc_mode = $(word 2,$(subst ., ,$(notdir $(1))))
flat_sdc_corner = $(word 3,$(subst ., ,$(notdir $(1))))
$(FLAT_DIR)/%.sdc: handoff/constraints.tcl
	@mkdir -p $(@D)
	@$(call generate_constraints,spmv_engine,$(call period_grade,$(call path_grade,$*)),$(call flat_sdc_mode,$*),$(call flat_sdc_corner,$*),$@,\
		$(FLAT_REFERENCE_DEF),$(call check_spef,$(CHECK_TOP_RUN),$(call flat_sdc_corner,$*),$(call path_grade,$*)),$(@:.sdc=.log))

$(FLAT_DIR)/%.sta.tsv:
	@mkdir -p $(@D)
	@$(call flat_session,$(call path_grade,$*),$(call path_mode,$*),$(call path_corner,$*),$@) \
		$(call memory_slot,$(MEMORY_FLAT_SESSION),$(@:$(CHECKS_DIR)/%=%)) \
		sta -no_splash -no_init -threads 1 -exit checks/flat_timing.tcl > $(@:.tsv=.log) 2>&1 || true

$(FLAT_DIR)/%.layout.tsv:
	@mkdir -p $(@D)
	@($(call run_layout,checks/flat_timing.tcl,$(@:.tsv=.log),\
		$(call flat_session,$(call path_grade,$*),$(call path_mode,$*),$(call path_corner,$*),$@) \
		$(call memory_slot,$(MEMORY_FLAT_LAYOUT),$(@:$(CHECKS_DIR)/%=%)))) > /dev/null 2>&1 || true

check-flat-timing: THREADS := 4
check-flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@{ $(MAKE) --no-print-directory -j$(THREADS) $(TIMING_LIBS) && $(MAKE) --no-print-directory -k -j$(THREADS) $(FLAT_SDC); } \
		> $(FLAT_DIR)/constraints.log 2>&1 || true
	@$(MAKE) --no-print-directory -j$(THREADS) THREADS=1 $(FLAT_RESULTS) > $(FLAT_DIR)/sessions.log 2>&1 || true
	@status=0; { $(foreach grade,$(CHECK_GRADES),python3 checks/timing_results.py flat --dir $(FLAT_DIR)/$(grade) \
		--period $(grade) --modes $(CHECK_MODES) || status=1;) } > $(CHECKS_DIR)/flat_timing.txt; \
		cat $(CHECKS_DIR)/flat_timing.txt; exit $$status

# SRAM read paths of the slice with the collars in place, timed as the slice's sign-off times it, one
# session per grade; OpenSTA's reading decides and the layout tool's stands beside it, as in flat timing
SRAM_DIR := $(CHECKS_DIR)/sram_paths
SRAM_RESULTS := $(foreach grade,$(CHECK_GRADES),$(SRAM_DIR)/$(grade)/func_SS.sta.tsv $(SRAM_DIR)/$(grade)/func_SS.layout.tsv)
sram_session = CORE_PERIOD_PS=$(1) CHECK_RESULTS=$(2) CHECK_LIBS="$(call timing_libs,$(call check_libs,SS))" \
	SLICE_NETLIST=$(CHECK_SLICE_NETLIST) SLICE_SPEF=$(call check_spef,spmv_slice,SS,$(1)) CHECK_EXTRA_SDC=$(CHECK_EXTRA_SDC)

$(SRAM_DIR)/%.sta.tsv:
	@mkdir -p $(@D)
	@$(call sram_session,$(call path_grade,$*),$@) \
		sta -no_splash -no_init -threads 1 -exit checks/sram_paths.tcl > $(@:.tsv=.log) 2>&1 || true

$(SRAM_DIR)/%.layout.tsv:
	@mkdir -p $(@D)
	@($(call run_layout,checks/sram_paths.tcl,$(@:.tsv=.log),$(call sram_session,$(call path_grade,$*),$@))) > /dev/null 2>&1 || true

check-sram-paths: THREADS := 4
check-sram-paths:
	@rm -rf $(SRAM_DIR) && mkdir -p $(SRAM_DIR)
	@$(MAKE) --no-print-directory -j$(THREADS) $(TIMING_LIBS) > $(SRAM_DIR)/libraries.log 2>&1 || true
	@$(MAKE) --no-print-directory -j$(THREADS) THREADS=1 $(SRAM_RESULTS) > $(SRAM_DIR)/sessions.log 2>&1 || true
	@status=0; { $(foreach grade,$(CHECK_GRADES),python3 checks/timing_results.py sram --dir $(SRAM_DIR)/$(grade) \
		--period $(grade) || status=1;) } > $(CHECKS_DIR)/sram_paths.txt; \
		cat $(CHECKS_DIR)/sram_paths.txt; exit $$status

# the slice's timing views against flat timing in OpenSTA, port group by port group, for one slice copy in
# each row; both sessions read sign-off's parasitics and the flat check's constraints, whose port budgets
# count from the top's own reference pin. The scan ports are compared in shift mode alone, because in the
# functional modes the flat netlist carries the held scan enable into every scan flop, which the view
# cannot see
VIEW_DIR := $(CHECKS_DIR)/view_agreement
VIEW_SLICES := u_slice0 u_slice4
VIEW_GROUPS_func := ld_* job_* res_* bist_* test_mode rst_n
VIEW_GROUPS_shift := scan_*
# constraints for the view sessions alone, with which the fault test makes the views read too well
VIEW_EXTRA_SDC ?=
VIEW_SESSIONS := $(foreach grade,$(CHECK_GRADES),$(foreach mode,func shift,$(foreach corner,SS FF,$(grade)/$(mode)_$(corner))))
VIEW_SDC := $(foreach session,$(VIEW_SESSIONS),\
	$(FLAT_DIR)/$(call path_grade,$(session))/constraints/spmv_engine.$(subst _,.,$(notdir $(session))).sdc)
VIEW_RESULTS := $(foreach session,$(VIEW_SESSIONS),$(VIEW_DIR)/$(session).view.tsv $(VIEW_DIR)/$(session).flat.tsv)
view_session = CORE_PERIOD_PS=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_RESULTS=$(4) CHECK_VIEW=$(5) \
	CHECK_LIBS="$(call timing_libs,$(call check_libs,$(3))) $(if $(filter view,$(5)),$(SLICE_DIR)/views/spmv_slice_$(3).lib)" \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	TOP_SPEF=$(call check_spef,$(CHECK_TOP_RUN),$(3),$(1)) SLICE_SPEF=$(call check_spef,spmv_slice,$(3),$(1)) \
	CHECK_SDC=$(FLAT_DIR)/$(1)/constraints/spmv_engine.$(2).$(3).sdc \
	CHECK_GROUPS="$(VIEW_GROUPS_$(2))" CHECK_SLICES="$(VIEW_SLICES)" CHECK_EXTRA_SDC=$(if $(filter view,$(5)),$(VIEW_EXTRA_SDC))

$(VIEW_DIR)/%.tsv:
	@mkdir -p $(@D)
	@$(call view_session,$(call path_grade,$*),$(call path_mode,$*),$(call path_corner,$*),$@,$(subst .,,$(suffix $*))) \
		$(call memory_slot,$(if $(filter .view,$(suffix $*)),$(MEMORY_VIEW_SESSION),$(MEMORY_FLAT_SESSION)),$(@:$(CHECKS_DIR)/%=%)) \
		sta -no_splash -no_init -threads 1 -exit checks/slice_ports.tcl > $(@:.tsv=.log) 2>&1 || true

check-view-agreement: THREADS := 4
check-view-agreement:
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)
	@{ $(MAKE) --no-print-directory -j$(THREADS) $(TIMING_LIBS) && $(MAKE) --no-print-directory -k -j$(THREADS) $(VIEW_SDC); } \
		> $(VIEW_DIR)/constraints.log 2>&1 || true
	@$(MAKE) --no-print-directory -j$(THREADS) $(VIEW_RESULTS) > $(VIEW_DIR)/sessions.log 2>&1 || true
	@status=0; { $(foreach grade,$(CHECK_GRADES),python3 checks/view_agreement.py --period $(grade) \
		$(foreach mode,func shift,$(foreach corner,SS FF,--session $(mode) $(corner) \
		$(VIEW_DIR)/$(grade)/$(mode)_$(corner).view.tsv $(VIEW_DIR)/$(grade)/$(mode)_$(corner).flat.tsv)) || status=1;) } \
		> $(CHECKS_DIR)/view_agreement.txt; cat $(CHECKS_DIR)/view_agreement.txt; exit $$status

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
FOUR_STATE_RTL ?= $(BENCH_RTL)

check-four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@echo $(BENCH_MODELS) $(FOUR_STATE_RTL) checks/control_x_tb.sv | tr ' ' '\n' > $(FOUR_STATE_DIR)/files.f
	@$(call run_four_state,$(FOUR_STATE_DIR)/files.f,control_x_tb,1,$(FOUR_STATE_PLUSARGS)) > $(FOUR_STATE_DIR)/run.log 2>&1; \
		python3 checks/four_state.py --log $(FOUR_STATE_DIR)/run.log --status $$? > $(CHECKS_DIR)/four_state.txt; \
		$(call show_result,$(CHECKS_DIR)/four_state.txt)

# static IR drop of both levels from their sign-off runs at each grade, each within its share with
# IR_MARGIN points in hand, and their sum within the bound
IR_SLICE_REPORT_1111 ?= build/signoff/spmv_slice/report.json
IR_TOP_REPORT_1111 ?= build/signoff/spmv_engine/report.json
IR_SLICE_REPORT_1000 ?= build/signoff/spmv_slice_1ghz/report.json
IR_TOP_REPORT_1000 ?= build/signoff/spmv_engine_1ghz/report.json
IR_MARGIN := 0.1

check-ir-split:
	@mkdir -p $(CHECKS_DIR)
	@status=0; { $(foreach grade,$(CHECK_GRADES),python3 checks/ir_split.py --period $(grade) \
		--level spmv_slice $(IR_SLICE_REPORT_$(grade)) signoff/spmv_slice$(grade_run_$(grade)).limits.toml \
		--level spmv_engine $(IR_TOP_REPORT_$(grade)) signoff/spmv_engine$(grade_run_$(grade)).limits.toml \
		--total 3.0 --margin $(IR_MARGIN) || status=1;) } > $(CHECKS_DIR)/ir_split.txt; \
		cat $(CHECKS_DIR)/ir_split.txt; exit $$status

GRADED_CHECKS := check-flat-timing check-view-agreement check-sram-paths check-ir-split
SHARED_CHECKS := check-vt-share check-routed-layout check-bist-cycles check-scan-shift check-four-state
OWN_CHECKS := $(GRADED_CHECKS) $(SHARED_CHECKS)
check_results = $(foreach target,$(1),$(CHECKS_DIR)/$(subst -,_,$(target:check-%=%)).txt)

# every target above, run to the end even where one fails
# both grades share one layout, netlist and RTL, so the checks that read nothing else run once for both
own-checks:
	@status=0; for target in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; \
		{ cat $(call check_results,$(GRADED_CHECKS)) || status=1; \
		sed -E 's/^(PASS|FAIL)  /&both grades /' $(call check_results,$(SHARED_CHECKS)) || status=1; } \
		> $(CHECKS_DIR)/own_checks.txt; exit $$status

.PHONY: check-flat-timing check-view-agreement check-sram-paths check-vt-share check-routed-layout check-bist-cycles check-scan-shift \
	check-four-state check-ir-split own-checks

# each script fails on a bad input: generated results, then perturbed runs on the current builds
test-own-checks:
	python3 -m unittest discover -s tests/checks -p 'test_results.py'
	python3 -m unittest discover -s tests/checks -p 'test_memory.py'

test-own-checks-builds:
	python3 -m unittest discover -s tests/checks -p 'test_builds.py' -v

.PHONY: test-own-checks test-own-checks-builds

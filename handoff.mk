HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEFS = $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(SLICE_DIR)/views/spmv_slice.lef
HANDOFF_MODES := func mbist shift
HANDOFF_LEVELS := spmv_slice spmv_engine

# speed grades: the core period in ps that the constraints take from CORE_PERIOD_PS, and the sign-off
# configuration of each level; both grades judge the same layout, so only the constraints differ
HANDOFF_GRADES := 0p9ghz 1p0ghz
GRADE_PERIOD_0p9ghz := 1111
GRADE_PERIOD_1p0ghz := 1000
# the top is handed off as the ECO layout of release 2.1, judged by its own configurations, with the
# slice as released
HANDOFF_TOP_CONFIG ?= spmv_engine_eco
HANDOFF_TOP_DIR ?= $(ECO_TOP_DIR)
handoff_config = $(if $(filter spmv_engine,$(1)),$(HANDOFF_TOP_CONFIG),$(1))
handoff_flow_dir = $(if $(filter spmv_engine,$(1)),$(HANDOFF_TOP_DIR),$(FLOW_DIR)/$(1))
GRADE_CONFIG_0p9ghz = $(call handoff_config,$(1))
GRADE_CONFIG_1p0ghz = $(call handoff_config,$(1))_1ghz
grade_period = $(or $(GRADE_PERIOD_$(1)),$(error no speed grade $(1)))

# the sign-off run of a level and grade, as make signoff or make release leaves it
HANDOFF_SIGNOFF_DIR ?= build/signoff
handoff_run = $(HANDOFF_SIGNOFF_DIR)/$(call GRADE_CONFIG_$(2),$(1))
HANDOFF_BIST_FIGURE ?=
bist_figure = $(or $(HANDOFF_BIST_FIGURE),--report $(call handoff_run,spmv_engine,$(1))/report.json)

# run-time copies of the sequential libraries, with the clock gates' clock arc unconditional
# OpenSTA passes no edge through an ICG whose ENA or SE is held at 1, so in scan shift the gated registers
# would have no clock and drop out of the clock reference; the sign-off times them, and so do these copies
TIMING_LIB_DIR := build/liberty
timing_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TIMING_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMING_LIBS := $(filter $(TIMING_LIB_DIR)/%,$(call timing_libs,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)))

$(TIMING_LIBS): $(TIMING_LIB_DIR)/%: $(LIB_DIR)/%
	@mkdir -p $(@D)
	awk '/timing_type : combinational/ { arc = 1; print; next } arc && /when : "\(ENA\) \+ \(!ENA \* SE\)"/ { arc = 0; next } \
		{ arc = 0; print }' \
		$< > $@.new && mv $@.new $@

# the constraints of one level, grade, mode and corner with the clock reference resolved on its routed DEF
# and the parasitics of that corner: level, grade, mode, corner, output, DEF, SPEF, log
# the layout tool lacks the timer's inner commands, with which the sign-off reads the parasitics and its
# procedure finds the mean, so openroad resolves it as the sign-off does; the top reads the slice as a
# block, by its abstract and the view of the corner
constraint_libs = $(call timing_libs,$(LIBS_$(2))) $(CLOCK_LIBS_$(2)) $(MACRO_LIBS) $(if $(filter spmv_engine,$(1)),$(SLICE_DIR)/views/spmv_slice_$(2).lib)
constraint_lefs = $(TECH_LEF) $(CELL_LEFS) $(CLOCK_LEF) $(MACRO_LEFS) $(if $(filter spmv_engine,$(1)),$(SLICE_DIR)/views/spmv_slice.lef)
generate_constraints = HANDOFF_LEVEL=$(1) HANDOFF_GRADE=$(2) CORE_PERIOD_PS=$(call grade_period,$(2)) HANDOFF_MODE=$(3) \
	HANDOFF_CORNER=$(4) HANDOFF_OUTPUT=$(5) HANDOFF_DEF=$(strip $(6)) HANDOFF_SPEF=$(strip $(7)) \
	HANDOFF_LIBS="$(call constraint_libs,$(1),$(4))" HANDOFF_LEFS="$(call constraint_lefs,$(1))" \
	$(if $(filter spmv_engine,$(1)),HANDOFF_BLOCK_PINS='u_slice*/clk') \
	$(call memory_slot,$(MEMORY_CONSTRAINTS),$(notdir $(5))) openroad -no_splash -threads 1 -exit handoff/constraints.tcl > $(strip $(8)) 2>&1 || { tail -5 $(strip $(8)); exit 1; }

# one file for each level, grade, mode and corner, named LEVEL.GRADE.MODE.CORNER.sdc
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/constraints/$(level).$(grade).$(mode).$(corner).sdc))))

sdc_level = $(firstword $(subst /, ,$(1)))
sdc_grade = $(word 2,$(subst ., ,$(notdir $(1))))
sdc_mode = $(word 3,$(subst ., ,$(notdir $(1))))
sdc_corner = $(word 4,$(subst ., ,$(notdir $(1))))

$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: handoff/constraints.tcl $(TIMING_LIBS)
	@mkdir -p $(HANDOFF_DIR)/logs $(@D)
	@echo "constraints $(notdir $@)"
	@$(call generate_constraints,$(call sdc_level,$*),$(call sdc_grade,$*),$(call sdc_mode,$*),$(call sdc_corner,$*),$@,\
		$(call handoff_flow_dir,$(call sdc_level,$*))/final.def,\
		$(call handoff_run,$(call sdc_level,$*),$(call sdc_grade,$*))/parasitics/$(call sdc_corner,$*).spef,\
		$(HANDOFF_DIR)/logs/$(notdir $*).log)

# one level: name, flow folder
# the run of every grade must have judged exactly the routed DEF of the flow folder, so that nothing handed
# off comes from another build; the netlist and parasitics are copied from the first grade's run, and every
# other grade's run must have written the same ones, but for the date in the SPEF header
first_grade = $(firstword $(HANDOFF_GRADES))
other_grades = $(wordlist 2,$(words $(HANDOFF_GRADES)),$(HANDOFF_GRADES))
define handoff_level
	@$(foreach grade,$(HANDOFF_GRADES),\
		test -f $(call handoff_run,$(1),$(grade))/report.json || \
			{ echo "handoff: no sign-off run of $(1) at $(grade) in $(call handoff_run,$(1),$(grade))"; exit 1; }; \
		cmp -s $(call handoff_run,$(1),$(grade))/layout/final.def $(2)/final.def || \
			{ echo "handoff: $(call handoff_run,$(1),$(grade)) did not judge the routed database $(2)/final.def"; exit 1; };)
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call handoff_run,$(1),$(first_grade))/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(call handoff_run,$(1),$(first_grade))/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	@$(foreach grade,$(other_grades),\
		for file in layout/final.v $(HANDOFF_CORNERS:%=parasitics/%.spef); do \
			diff -q -I '^\*DATE ' $(call handoff_run,$(1),$(first_grade))/$$file $(call handoff_run,$(1),$(grade))/$$file \
				> /dev/null || \
				{ echo "handoff: the runs of $(1) at $(first_grade) and $(grade) differ in $$file"; exit 1; }; \
		done;)
	$(foreach grade,$(HANDOFF_GRADES),\
		python3 handoff/run_summary.py --level $(1) --grade $(grade) --configuration $(call GRADE_CONFIG_$(grade),$(1)) \
			--report $(call handoff_run,$(1),$(grade))/report.json --database $(2)/final.def >> $(HANDOFF_DIR)/runs.txt || exit 1;)
	$(MAKE) --no-print-directory -j$(THREADS) $(filter $(HANDOFF_DIR)/$(1)/%,$(HANDOFF_SDC))
endef

handoff: route-slice slice-views route-top functional-eco
	$(MAKE) --no-print-directory handoff-views

# the slice's Liberty views do not depend on the core period, so one set serves both grades; the scan map
# comes from the DEF and the BIST map from the netlists, which the grades share, and the BIST cycles of each
# grade's engine run are held against the map
# the slice's own tree by corner, for the integration notes
SLICE_CLOCK_TREES = $(foreach corner,SS TT FF,$(SLICE_DIR)/views/spmv_slice_clock_$(corner).tcl)
SLICE_CLOCK_BUILD ?= the build at commit $(shell git rev-parse --short HEAD)
doc-slice-clock: slice-views
	python3 handoff/slice_clock_table.py --tree $(SLICE_CLOCK_TREES) --build "$(SLICE_CLOCK_BUILD)" > doc/slice_clock_tree.rst.new
	mv doc/slice_clock_tree.rst.new doc/slice_clock_tree.rst

handoff-views:
	@mkdir -p $(HANDOFF_DIR) && rm -f $(HANDOFF_DIR)/runs.txt
	$(call handoff_level,spmv_slice,$(SLICE_DIR))
	cp $(SLICE_DIR)/views/spmv_slice.lef $(HANDOFF_DIR)/spmv_slice/
	for corner in $(HANDOFF_CORNERS); do \
		cp $(SLICE_DIR)/views/spmv_slice_$$corner.lib $(HANDOFF_DIR)/spmv_slice/ || exit 1; \
	done
	$(call handoff_level,spmv_engine,$(HANDOFF_TOP_DIR))
	@{ echo "# clock references and the clock arrival at the slice pins in ps, as printed by handoff/constraints.tcl"; \
		cat $(foreach file,$(HANDOFF_SDC),$(HANDOFF_DIR)/logs/$(notdir $(file:.sdc=.log))) | grep -E '^(reference|arrival)'; } \
		> $(HANDOFF_DIR)/clock_reference.tsv
	python3 handoff/scan_map.py --lef $(HANDOFF_LEFS) \
		--slice-def $(SLICE_DIR)/final.def --slice-map $(HANDOFF_DIR)/spmv_slice/spmv_slice_scan_map.csv \
		--engine-def $(HANDOFF_TOP_DIR)/final.def --engine-map $(HANDOFF_DIR)/spmv_engine/spmv_engine_scan_map.csv \
		> $(HANDOFF_DIR)/scan_maps.txt || { cat $(HANDOFF_DIR)/scan_maps.txt; exit 1; }
	@rm -f $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt
	@$(foreach grade,$(HANDOFF_GRADES),\
		echo "speed grade $(grade)" >> $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt; \
		python3 handoff/bist_map.py --lef $(HANDOFF_LEFS) --slice-netlist $(HANDOFF_DIR)/spmv_slice/spmv_slice.v \
			--engine-netlist $(HANDOFF_DIR)/spmv_engine/spmv_engine.v $(call bist_figure,$(grade)) \
			--output $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_map.csv >> $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt \
			|| { cat $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt; exit 1; };)
	python3 handoff/slice_clock_table.py --tree $(SLICE_CLOCK_TREES) --build "$(SLICE_CLOCK_BUILD)" \
		> $(HANDOFF_DIR)/spmv_slice/spmv_slice_clock_tree.rst
	@tail -n +2 doc/slice_clock_tree.rst > $(HANDOFF_DIR)/logs/slice_clock_tree.committed
	@tail -n +2 $(HANDOFF_DIR)/spmv_slice/spmv_slice_clock_tree.rst | cmp -s - $(HANDOFF_DIR)/logs/slice_clock_tree.committed \
		&& echo "slice clock tree: as in the integration notes" \
		|| { echo "slice clock tree: differs from doc/slice_clock_tree.rst (make doc-slice-clock writes it)"; exit 1; }
	@cat $(HANDOFF_DIR)/runs.txt $(HANDOFF_DIR)/scan_maps.txt $(HANDOFF_DIR)/spmv_engine/spmv_engine_bist_run.txt
	$(MAKE) --no-print-directory check-handoff-constraints

# the map scripts on planted faults: a missing collar, crossed fail pins, broken and mixed chains;
# then the BIST map on the handed-off netlists, as built and with one collar taken out
test-handoff:
	python3 -m unittest discover -s tests/checks -p 'test_handoff.py' -v

test-handoff-builds:
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_LEFS="$(HANDOFF_LEFS)" \
		python3 -m unittest discover -s tests/checks -p 'test_handoff_builds.py' -v

.PHONY: handoff handoff-views doc-slice-clock test-handoff test-handoff-builds

# the hand-off constraints timed alone by plain sta on the handed-off netlist and parasitics, setup and hold
# at SS and hold at FF in every grade and mode, against the figures of the grade's sign-off run on the same
# database
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/timing
HANDOFF_CHECK_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_CHECK_GRADES ?= $(HANDOFF_GRADES)
HANDOFF_CHECK_MODES ?= $(HANDOFF_MODES)
HANDOFF_CHECK_SDC_DIR ?=
check_sdc_dir = $(or $(HANDOFF_CHECK_SDC_DIR),$(HANDOFF_DIR)/$(1)/constraints)
check_libs_of = $(call timing_libs,$(LIBS_$(2))) $(CLOCK_LIBS_$(2)) $(MACRO_LIBS) $(if $(filter spmv_engine,$(1)),$(HANDOFF_DIR)/spmv_slice/spmv_slice_$(2).lib)
check_name = $(1).$(2).$(3).$(5)
timing_session = CHECK_LEVEL=$(1) CHECK_GRADE=$(2) CHECK_PERIOD=$(call grade_period,$(2)) CHECK_SIDES="$(4)" \
	CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(5).spef \
	CHECK_SDC=$(call check_sdc_dir,$(1))/$(check_name).sdc CHECK_LIBS="$(call check_libs_of,$(1),$(5))" \
	CHECK_RESULTS=$(HANDOFF_CHECK_DIR)/$(check_name).tsv \
	sta -no_splash -no_init -threads $(THREADS) -exit handoff/timing_check.tcl > $(HANDOFF_CHECK_DIR)/$(check_name).log 2>&1

check-handoff-constraints: $(TIMING_LIBS)
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach grade,$(HANDOFF_CHECK_GRADES),$(foreach mode,$(HANDOFF_CHECK_MODES),\
		$(call timing_session,$(level),$(grade),$(mode),setup hold,SS) || true; \
		$(call timing_session,$(level),$(grade),$(mode),hold,FF) || true;)))
	@python3 handoff/compare_timing.py \
		$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach grade,$(HANDOFF_CHECK_GRADES),\
			--run $(level) $(grade) $(call handoff_run,$(level),$(grade))/report.json)) \
		--dir $(HANDOFF_CHECK_DIR) --modes $(HANDOFF_CHECK_MODES) > $(HANDOFF_CHECK_DIR)/summary.txt; \
		status=$$?; cat $(HANDOFF_CHECK_DIR)/summary.txt; exit $$status

.PHONY: check-handoff-constraints

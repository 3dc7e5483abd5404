BENCH_DIR := build/bench
BENCH_TOP := spmv_tb

BENCH_PACKAGES := rtl/spmv_fp_pkg.sv rtl/spmv_slice_pkg.sv rtl/spmv_pkg.sv
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/sram_trace_pkg.sv $(sort $(wildcard tb/models/*.v))
BENCH_SOURCES := tb/spmv_tb_pkg.sv tb/spmv_tb_axis_rules.sv tb/spmv_tb_apb_master.sv \
	tb/spmv_tb_source.sv tb/spmv_tb_results.sv tb/spmv_tb_loads.sv tb/spmv_tb.sv
BENCH_FILES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)

# the runs, with commas between the plusargs of one run
BENCH_RUNS := test=workload test=numerics test=hazards test=short_rows test=back_to_back \
	test=reset_clk test=reset_pclk test=malformed test=bist,sram_fault=u_slice5.u_val1 \
	test=bist_traffic test=random,seed=1 test=random,seed=2

TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 1.111
BENCH_PLUSARGS ?= +test=$(TEST) +seed=$(SEED)

$(BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@echo $(BENCH_FILES) | tr ' ' '\n' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/files.f $(BENCH_FILES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--x-initial unique --x-assign unique -O1 -j 4 --Mdir $(BENCH_DIR)/obj \
		--top-module $(BENCH_TOP) -o bench -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -E '%Error|error:' $(BENCH_DIR)/build.log | head -20; exit 1; }

# one run: make bench TEST=reset_clk, or BENCH_PLUSARGS='+test=random +seed=7'
bench: $(BENCH_DIR)/obj/bench
	@$(BENCH_DIR)/obj/bench $(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$(TEST).log 2>&1; \
		grep -v '^- ' $(BENCH_DIR)/$(TEST).log | tail -20; \
		grep -qx 'BENCH PASS' $(BENCH_DIR)/$(TEST).log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(TEST).log

# every run of the sign-off list, with its time
bench-all: $(BENCH_DIR)/obj/bench
	@status=0; for run in $(BENCH_RUNS); do \
		plusargs=$$(echo +$$run | sed 's/,/ +/g'); \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bench $$plusargs +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/run.$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if grep -qx 'BENCH PASS' $(BENCH_DIR)/run.$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run.$$run.log; \
		then printf 'pass  %-40s %6.2f s\n' $$run $$seconds; \
		else printf 'FAIL  %-40s %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_DIR)/run.$$run.log)"; status=1; fi; \
	done; exit $$status

# the same bench in the four-state simulator, through run_four_state from tools/ (file list, top, seed, plusargs)
bench-four-state: $(BENCH_DIR)/files.f
	$(if $(run_four_state),,$(error run_four_state is not defined, see tools/))
	@$(call run_four_state,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(SEED),$(BENCH_PLUSARGS) +period_ns=$(PERIOD_NS)) \
		> $(BENCH_DIR)/four_state.$(TEST).log 2>&1; status=$$?; \
		grep -E 'BENCH|FIGURE|ERROR|FATAL' $(BENCH_DIR)/four_state.$(TEST).log | head -20; \
		test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_DIR)/four_state.$(TEST).log

FORCE:
.PHONY: bench bench-all bench-four-state FORCE

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/slice/unit
SEED ?= 1
ROWS_LIST ?= 4 3 2

RTL := $(addprefix $(ROOT)/rtl/,spmv_fp_pkg.sv spmv_slice_pkg.sv spmv_fp_lzc24.sv spmv_fp_add_align.sv \
	spmv_fp_add_round.sv spmv_fp32_add.sv spmv_row_sum.sv spmv_fp32_accum.sv spmv_bf16_mul.sv \
	sram_256x64.sv sram_256x128.sv spmv_bist_collar.sv spmv_clock_gate.sv \
	spmv_slice_load.sv spmv_slice_fetch.sv spmv_slice_request.sv spmv_slice_window.sv spmv_slice_align.sv \
	spmv_slice_crossbar.sv spmv_slice_row_issue.sv spmv_slice_mult_array.sv spmv_slice_accum.sv \
	spmv_slice_result.sv spmv_slice.sv)
MODELS := $(addprefix $(ROOT)/tb/models/,sram_trace_pkg.sv fakeram_256x64.v fakeram_256x128.v kit_cells.v)
SLICE_RTL := $(filter $(ROOT)/rtl/spmv_slice%,$(RTL))

.PHONY: test cases reset lint trace clean

test: cases reset $(foreach rows,$(ROWS_LIST),$(BUILD)/rows$(rows)/Vspmv_slice)
	@status=0; \
	for rows in $(ROWS_LIST); do \
		for case in $(BUILD)/cases/*.case; do \
			name=$$(basename $$case .case); \
			$(BUILD)/rows$$rows/Vspmv_slice $$case +verilator+rand+reset+2 +verilator+seed+$(SEED) \
				> $(BUILD)/rows$$rows/$$name.log 2>&1; \
			result=$$(tail -1 $(BUILD)/rows$$rows/$$name.log); \
			figure=$$(grep 'FIGURE cycles_per_block' $(BUILD)/rows$$rows/$$name.log | cut -d' ' -f3); \
			idle=$$(grep 'FIGURE idle_cycles' $(BUILD)/rows$$rows/$$name.log | cut -d' ' -f3); \
			printf '%-5s rows %s  %-24s cycles/block %s  idle %s\n' $$result $$rows $$name $$figure $$idle; \
			[ "$$result" = PASS ] || status=1; \
		done; \
	done; \
	exit $$status

cases:
	python3 gen_cases.py $(BUILD)/cases --seed $(SEED)

# four-state run from an unknown reset, through the simulator of tools/
include $(ROOT)/tools/tools.mk

reset: tb_slice_reset.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	echo $(MODELS) $(RTL) $(abspath tb_slice_reset.sv) | tr ' ' '\n' > $(BUILD)/reset.f
	$(call run_four_state,$(BUILD)/reset.f,tb_slice_reset,$(SEED),) > $(BUILD)/reset.log 2>&1 \
		|| { grep -v warning $(BUILD)/reset.log | head -20; exit 1; }
	grep -qx 'PASS tb_slice_reset' $(BUILD)/reset.log
	echo "reset PASS"

$(BUILD)/rows%/Vspmv_slice: $(RTL) $(MODELS) slice_harness.cpp
	mkdir -p $(BUILD)/rows$*
	verilator --cc --exe --build -j 4 --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style -O2 \
		--top-module spmv_slice -GROWS=$* -CFLAGS -DSLICE_ROWS=$* \
		-Mdir $(BUILD)/rows$* -o Vspmv_slice $(MODELS) $(RTL) $(abspath slice_harness.cpp) > $(BUILD)/rows$*/build.log

# only the slice's own files have to be clean here, the units below it are linted by their owners
lint: $(BUILD)/blackboxes.v
	for rows in $(ROWS_LIST); do \
		verilator --lint-only -Wall -GROWS=$$rows --top-module spmv_slice lint.vlt $(MODELS) $(RTL) 2>&1 \
			| grep -A3 '%Warning.*rtl/spmv_slice\|%Error: [^E]' && exit 1; \
		echo "lint ROWS=$$rows clean"; \
	done
	yosys -q -p "read_verilog $(BUILD)/blackboxes.v; read_slang --top spmv_slice $(RTL); hierarchy -top spmv_slice"
	echo "yosys parse clean"

$(BUILD)/blackboxes.v:
	mkdir -p $(BUILD)
	printf '%s\n' \
		'(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out); endmodule' \
		'(* blackbox *) module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in, output [127:0] rd_out); endmodule' \
		'(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' > $@

clean:
	rm -rf $(BUILD)

# waveform build: make trace ROWS=4, then run it with a case file and a VCD file name
trace: $(RTL) $(MODELS) slice_harness.cpp
	mkdir -p $(BUILD)/trace$(ROWS)
	verilator --cc --exe --build -j 4 --assert --trace -Wno-fatal -Wno-lint -Wno-style \
		--top-module spmv_slice -GROWS=$(ROWS) -CFLAGS -DSLICE_ROWS=$(ROWS) \
		-Mdir $(BUILD)/trace$(ROWS) -o Vspmv_slice $(MODELS) $(RTL) $(abspath slice_harness.cpp) > $(BUILD)/trace$(ROWS)/build.log

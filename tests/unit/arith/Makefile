HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)../../..)
BUILD ?= $(ROOT)/build/arith/unit
SEED ?= 1
COUNT ?= 100000

RTL := $(addprefix $(ROOT)/rtl/,spmv_fp_pkg.sv spmv_fp_lzc24.sv spmv_fp_add_align.sv spmv_fp_add_round.sv \
	spmv_fp32_add.sv spmv_row_sum.sv spmv_fp32_accum.sv spmv_bf16_mul.sv)
LINT_TOPS := spmv_bf16_mul spmv_fp32_add spmv_row_sum spmv_fp32_accum

.PHONY: test lint clean

test: $(BUILD)/obj/Vtb_arith
	python3 $(HERE)generate.py $(BUILD)/seed$(SEED) --seed $(SEED) --count $(COUNT)
	cd $(BUILD)/seed$(SEED) && $(BUILD)/obj/Vtb_arith

$(BUILD)/obj/Vtb_arith: $(RTL) $(HERE)tb_arith.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_arith -Mdir $(BUILD)/obj $(RTL) $(HERE)tb_arith.sv

lint:
	for top in $(LINT_TOPS); do \
		verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(HERE)lint.vlt $(RTL) || exit 1; \
		yosys -q -p "read_slang --top $$top $(RTL); hierarchy -top $$top" || exit 1; \
	done

clean:
	rm -rf $(BUILD)

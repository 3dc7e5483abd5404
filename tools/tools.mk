THREADS ?= 4

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# synthesis of one level: top, source list, SDC, netlist, report folder
run_synthesis = THREADS=$(THREADS) SYNTH_LIBS="$(LIBS_SS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# one layout session: script, log, environment
run_layout = $(3) $(LAYOUT) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null || { tail -30 $(2); exit 1; }

# one four-state simulation: file list, top, seed, plusargs
run_four_state = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(3) --threads 1 $(4)

versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(SIMULATOR) --version
	@$(EQUIVALENCE) --version

.PHONY: versions

EQUIV_DIR := build/equiv/spmv_slice
EQUIV_IN := $(EQUIV_DIR)/in
EQUIV_THREADS := 4
EQUIV_BUDGET := 1200
EQUIV_SOURCES = $(shell cat $(SLICE_DIR)/sources.f)

# inner stages of synthesis
# synthesis runs again with its stages written, which leaves the netlist as the flow placed it;
# without these hints the proof had no answer after ten minutes
$(EQUIV_IN)/stages/hints.lec: private THREADS := $(EQUIV_THREADS)
$(EQUIV_IN)/stages/hints.lec: $(SLICE_DIR)/sources.f $(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/equiv_stages.tcl
	@rm -rf $(EQUIV_IN)/stages $(EQUIV_DIR)/synth
	@mkdir -p $(EQUIV_IN) $(EQUIV_DIR)/synth
	EQUIV_STAGES=$(EQUIV_IN)/stages \
	$(subst tools/synth.tcl,tools/equiv_stages.tcl,$(call run_synthesis,spmv_slice,$(SLICE_DIR)/sources.f,constraints/spmv_slice.func.sdc,$(EQUIV_DIR)/synth/netlist.v,$(EQUIV_DIR)/synth)) \
		> $(EQUIV_DIR)/stages.log 2>&1 || { tail -20 $(EQUIV_DIR)/stages.log; exit 1; }
	@test -f $@

# reference without scan outputs
$(EQUIV_IN)/reference.v: $(SLICE_DIR)/sources.f $(SLICE_RTL)
	@mkdir -p $(EQUIV_IN)
	$(SYNTHESIS) ref --top spmv_slice $(addprefix --lib ,$(LIBS_SS) $(MACRO_LIBS)) --remove-port scan_out \
		--threads $(EQUIV_THREADS) --findings $(EQUIV_DIR)/findings.txt -o $@ $(EQUIV_SOURCES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# stitched netlist without scan outputs
$(EQUIV_IN)/netlist.v: $(SLICE_DIR)/6_stitch.odb tools/equiv_netlist.tcl
	@mkdir -p $(EQUIV_IN)
	$(call run_layout,tools/equiv_netlist.tcl,$(EQUIV_DIR)/netlist.log,EQUIV_DB=$< EQUIV_NETLIST=$@)

# job
# scan_en is held low, so the scan muxes pass functional data
# golden_x dont_care covers the read of the five-entry descriptor queue in the fetch unit, whose
# index can pass the last entry in the reference although the pointers wrap at four
$(EQUIV_DIR)/job.yaml: tools/equivalence.mk
	@mkdir -p $(@D)
	@{ \
	echo "input_paths:"; \
	echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	echo "verilog_design1_top: spmv_slice"; \
	echo "verilog_design2_top: spmv_slice"; \
	echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)')))]"; \
	echo "mode: replace"; \
	echo "golden_x: dont_care"; \
	echo "coarse_cells: true"; \
	echo "clock: [clk]"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	echo "report_json: report.json"; \
	} > $@

# proof
# the checker refuses a path through a symbolic link, so it runs in the real folder
equiv-slice: $(EQUIV_IN)/stages/hints.lec $(EQUIV_IN)/reference.v $(EQUIV_IN)/netlist.v $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_DIR)/eqcheck.work.* $(EQUIV_DIR)/report.json
	cd $(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
		|| { tail -5 eqcheck.log; exit 1; }
	@grep -m1 'Verdict' $(EQUIV_DIR)/eqcheck.log

comma := ,

.PHONY: equiv-slice
